# Pin placement helpers

# Order the block's pins by group pattern, and by bit within a bus
proc ordered_pins { groups } {
  set block [ord::get_db_block]
  set ordered {}
  foreach group $groups {
    set members {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if { [string match $group $name] && [lsearch -exact $ordered $name] < 0 } {
        set bit [expr { [regexp {\[(\d+)\]$} $name -> index] ? $index : 0 }]
        lappend members [list $bit $name]
      }
    }
    if { [llength $members] == 0 } {
      utl::error FLW 821 "no pin matches $group"
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

# Fail on a signal pin that no group placed
proc check_all_pins_ordered { ordered } {
  foreach port [[ord::get_db_block] getBTerms] {
    if { [$port getSigType] ni {POWER GROUND} && [lsearch -exact $ordered [$port getName]] < 0 } {
      utl::error FLW 822 "pin [$port getName] has no place in the pin order"
    }
  }
}

# Tracks between two coordinates in um, clear of the blocked intervals
proc free_tracks { from to offset pitch blocked } {
  set tracks {}
  set first [expr { int(ceil(($from - $offset) / $pitch)) }]
  set last [expr { int(floor(($to - $offset) / $pitch)) }]
  for { set k $first } { $k <= $last } { incr k } {
    set position [expr { $offset + $k * $pitch }]
    set clear 1
    foreach interval $blocked {
      lassign $interval low high
      if { $position >= $low && $position <= $high } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend tracks $position
    }
  }
  return $tracks
}

# Intervals covered by repeated strap pairs, widened by a clearance, in um
proc strap_intervals { from to start pitch pair_width clearance } {
  set intervals {}
  for { set position $start } { $position <= $to } { set position [expr { $position + $pitch }] } {
    if { $position + $pair_width >= $from } {
      lappend intervals [list [expr { $position - $clearance }] [expr { $position + $pair_width + $clearance }]]
    }
  }
  return $intervals
}

# Place pins evenly over the tracks along one die edge
proc spread_pins { names side tracks layer } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  if { [llength $tracks] < $count } {
    utl::error FLW 823 "$count pins need more than the [llength $tracks] free tracks on the $side side"
  }
  set step [expr { $count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0 }]
  set width [expr { $layer eq "M7" ? 0.032 : 0.024 }]
  set size [expr { $side in {north south} ? [list $width 0.192] : [list 0.192 $width] }]
  for { set i 0 } { $i < $count } { incr i } {
    set track [lindex $tracks [expr { int(round($i * $step)) }]]
    switch $side {
      south { set location [list $track [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $track [expr { [$die yMax] / double($dbu) }]] }
      west { set location [list [expr { [$die xMin] / double($dbu) }] $track] }
      east { set location [list [expr { [$die xMax] / double($dbu) }] $track] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}
