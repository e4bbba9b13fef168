# Top scan chains and their ports

source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/quena_pfe/grid.tcl
source $::env(PROJECT_DIR)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Free M7 tracks on the north and south edges, clear of the straps and of the pins already there
set m7_straps [strap_intervals [expr { [$core xMin] / double($dbu) }] [expr { [$core xMax] / double($dbu) }] \
  [expr { [$core xMin] / double($dbu) + $m7_offset }] $m7_pitch [expr { 2 * $m7_width + $m7_spacing }] 0.1]
set tracks [free_tracks [expr { [$die xMin] / double($dbu) + 2.0 }] [expr { [$die xMax] / double($dbu) - 2.0 }] \
  0.016 0.064 $m7_straps]
set taken [dict create north {} south {}]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 / double($dbu) }]
    if { [$box yMax] >= [$die yMax] } {
      dict lappend taken north [format %.3f $x]
    } elseif { [$box yMin] <= [$die yMin] } {
      dict lappend taken south [format %.3f $x]
    }
  }
}

# Move a port to the free track nearest an instance, on the die edge nearer to it
proc port_beside { port_name inst } {
  upvar 1 tracks tracks taken taken
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [$inst getLocation] x y
  set side [expr { $y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south" }]
  set x [expr { $x / double($dbu) }]
  set best ""
  foreach track $tracks {
    if { [lsearch -exact [dict get $taken $side] [format %.3f $track]] >= 0 } {
      continue
    }
    if { $best eq "" || abs($track - $x) < abs($best - $x) } {
      set best $track
    }
  }
  if { $best eq "" } {
    utl::error FLW 871 "no free M7 track on the $side edge for $port_name"
  }
  dict lappend taken $side [format %.3f $best]
  set edge_y [expr { ($side eq "north" ? [$die yMax] : [$die yMin]) / double($dbu) }]
  foreach pin [[$block findBTerm $port_name] getBPins] {
    odb::dbBPin_destroy $pin
  }
  place_pin -pin_name $port_name -layer M7 -location [list $best $edge_y] -pin_size {0.032 0.192} \
    -force_to_die_boundary
  return "$side [format %.2f $best]"
}

# Put each chain's ports of the top's own chains above or below its end flops
# A port net then runs upright on M7 and takes no track across the band.
set first_own [lindex [split [lindex [split [lindex $::env(SCAN_CHAINS) 0] :] 1] -] 0]
set moved 0
for { set index $first_own } { [$block findBTerm scan_in\[$index\]] != "NULL" } { incr index } {
  set head ""
  foreach term [[[$block findBTerm scan_in\[$index\]] getNet] getITerms] {
    if { [$term isInputSignal] } {
      set head [$term getInst]
      break
    }
  }
  set tail [$block findInst scan_out_buffer_$index]
  if { $head eq "" || $tail == "NULL" } {
    utl::error FLW 872 "scan chain $index has no first flop or no end buffer"
  }
  set in_place [port_beside scan_in\[$index\] $head]
  set out_place [port_beside scan_out\[$index\] $tail]
  puts "Scan chain $index: scan_in at $in_place um, scan_out at $out_place um"
  incr moved
}
puts "Scan ports: $moved chains of the top's own moved beside their end flops"
