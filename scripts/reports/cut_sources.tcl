# Nets across vertical cuts of the top, by the register or block that drives them
#
# Run as: ODB=path/to/3_place.odb CUTS="150 240 330" openroad -no_init -exit scripts/reports/cut_sources.tcl
# A net crosses a cut when its pins lie on both sides of it. Its source is the instance that drives it,
# followed back through buffers and inverters, named by its first two levels of hierarchy without bit
# indices, and a cell that synthesis left unnamed (_123_) by its module alone; sources of fewer than
# MIN_NETS (default 15) nets at a cut are summed as "other". This is a report for floorplanning, not a
# check: it judges nothing.
if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  puts "cut_sources: no database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts [expr { [info exists ::env(CUTS)] ? $::env(CUTS) : "150 240 330" }]
set least [expr { [info exists ::env(MIN_NETS)] ? $::env(MIN_NETS) : 15 }]

proc source_of { inst } {
  for { set step 0 } { $step < 64 } { incr step } {
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return [$inst getName]
    }
    set driver ""
    foreach term [[$input getNet] getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return "port"
    }
    set inst $driver
  }
  return [$inst getName]
}

# Each signal net's x span and source
set spans {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set xs {}
  set origin ""
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if { !$found } {
      set box [[$term getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    lappend xs $x
    if { [$term isOutputSignal] } {
      set origin [source_of [$term getInst]]
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    if { $origin eq "" } {
      set origin "port"
    }
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set parts [split $origin /]
  set key [join [lrange $parts 0 [expr { [llength $parts] > 1 ? 1 : 0 }]] /]
  regsub -all {\\?\[[0-9]+\\?\]} $key {} key
  regsub {\$.*$} $key {} key
  regsub {/_[0-9]+_$} $key {} key
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $key]
}

foreach cut $cuts {
  set x [expr { round($cut * $dbu) }]
  array unset count
  set total 0
  foreach span $spans {
    lassign $span x0 x1 key
    if { $x0 < $x && $x1 > $x } {
      incr total
      if { [info exists count($key)] } { incr count($key) } else { set count($key) 1 }
    }
  }
  puts "cut at $cut um: $total nets"
  set other 0
  foreach key [lsort [array names count]] {
    if { $count($key) >= $least } {
      puts [format "  %-50s %6d" $key $count($key)]
    } else {
      incr other $count($key)
    }
  }
  puts [format "  %-50s %6d" other $other]
}
