# Scan flop insertion

source [file join [file dirname [info script]] scan_common.tcl]

proc insert_scan_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net $block]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt] } {
      continue
    }
    set name [$inst getName]
    if { [scan_excluded $name] } {
      lappend kept $name
      continue
    }

    # Record the flop's connections
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 802 "no scan flop SDFHx${size}_ASAP7_75t_$vt for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Replace it under the same name, in the same fence
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if { $group != "NULL" } {
      $group addInst $scan
    }
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  puts "Scan insertion: $swapped flops swapped to SDFH, [llength $kept] kept plain"
  foreach name $kept {
    puts "  kept plain: $name"
  }
  if { $swapped == 0 } {
    utl::error FLW 803 "scan insertion found no flop to swap"
  }
}

# Swap every plain flop for the SDFH of the same size and threshold, which has the pins of DFFHQN plus SE
# and SI and the same inverted output. Synchronizer flops (SCAN_EXCLUDE) and flops with an asynchronous
# reset, which have no scan twin, stay plain.
insert_scan_flops
