# Nets across the top's vertical cuts by source

# Read the database named by ODB, with CUTS in um and MIN_NETS from the environment
if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  puts "cut_sources: no database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cuts [expr { [info exists ::env(CUTS)] ? $::env(CUTS) : "150 240 330" }]
set least [expr { [info exists ::env(MIN_NETS)] ? $::env(MIN_NETS) : 15 }]

# Follow a driver back through buffers and inverters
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

# Find each signal net's x span and source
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
  # Name the source by its first two levels of hierarchy, without bit indices or synthesis numbers
  set parts [split $origin /]
  set key [join [lrange $parts 0 [expr { [llength $parts] > 1 ? 1 : 0 }]] /]
  regsub -all {\\?\[[0-9]+\\?\]} $key {} key
  regsub {\$.*$} $key {} key
  regsub {/_[0-9]+_$} $key {} key
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $key]
}

# Count the nets whose pins lie on both sides of each cut, with sources of fewer than MIN_NETS as other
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
