# Clock branches

# Share the macro clocks' tree procs
source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl

# Cut along the longer side at the widest gap in the middle half (anywhere, for the cuts into leaves),
# or at the median where no gap is wider than 10 um
proc branch_split { items { anywhere 0 } } {
  set count [llength $items]
  if { $count < 2 } {
    return [list $items {}]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr { $count / 2 }]
  set widest [expr { 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set first [expr { $anywhere ? 1 : max(1, $count / 4) }]
  set last [expr { $anywhere ? $count - 1 : 3 * $count / 4 }]
  for { set i $first } { $i <= $last && $i < $count } { incr i } {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  return [list [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]]
}

proc branch_build { items levels } {
  global branch_index
  set count [llength $items]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign $item iterm x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }

  # Cut four ways until the leaves
  if { $levels > 0 } {
    set loads {}
    set anywhere [expr { $levels == 1 }]
    foreach half [branch_split $items $anywhere] {
      foreach quarter [branch_split $half $anywhere] {
        if { [llength $quarter] } {
          lappend loads [branch_build $quarter [expr { $levels - 1 }]]
        }
      }
    }
  } else {
    set loads $items
  }

  # Drive the group from a buffer at its centre
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)] clkbuf_branch_$branch_index]
  set net [odb::dbNet_create $block clknet_branch_$branch_index]
  incr branch_index
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $loads {
    [lindex $item 0] connect $net
  }
  set x [expr { int($sum_x / $count) }]
  set y [expr { int($sum_y / $count) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Cut a gate's registers into parts no wider or taller than span, at the widest gap along the longer side,
# or at the middle of that side where no gap is wider than 10 um
proc gate_parts { items span } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $items] < 2 || max($width, $height) <= $span } {
    return [list $items]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set low [lindex $sorted 0 $axis]
  set middle [expr { ($low + [lindex $sorted end $axis]) / 2 }]
  set middle_cut ""
  set gap_cut ""
  set widest [expr { 10 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set position [lindex $sorted $i $axis]
    if { $middle_cut eq "" && $position > $middle } {
      set middle_cut $i
    }
    set gap [expr { $position - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set gap_cut $i
    }
  }
  set cut [expr { $gap_cut ne "" ? $gap_cut : $middle_cut }]
  return [concat [gate_parts [lrange $sorted 0 [expr { $cut - 1 }]] $span] \
    [gate_parts [lrange $sorted $cut end] $span]]
}

proc part_centre { items } {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr { $sum_x + [lindex $item 1] }]
    set sum_y [expr { $sum_y + [lindex $item 2] }]
  }
  return [list [expr { int($sum_x / [llength $items]) }] [expr { int($sum_y / [llength $items]) }]]
}

# Rebuild each clock gate's branch with every register the same number of buffers below the gate, each
# buffer at its group's centre. The tree builder left leaf buffers up to 100 um from the scatter's entry
# registers that they drove, with 174 ps of slew at those pins at the typical corner (run 017).
proc rebuild_gated_branches { root } {
  global branch_index
  set branch_index 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr { $::env(CLOCK_GATE_SPAN) * $dbu }]
  set gates 0
  set copies 0
  set removed 0
  set clock_gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend clock_gates $inst
    }
  }
  foreach gate $clock_gates {
    set clock_net [[$gate findITerm CLK] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    if { $clock_net == "NULL" || $gated_net == "NULL" || [clock_root $clock_net] ne $root } {
      continue
    }

    # Collect the branch's clock pins and buffers, and take the buffers out
    set pins {}
    set buffers {}
    set nets [list $gated_net]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend nets $output
          }
        } else {
          lappend pins $iterm
        }
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }
    set items {}
    foreach iterm $pins {
      $iterm disconnect
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend items [list $iterm [expr { int($x) }] [expr { int($y) }]]
    }
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
    }

    # Give every part but the nearest a copy of the gate, and place each gate at its part's centre. One gate
    # for registers spread along the band drove 120 um of wire from an ICGx1 (329 ps of slew), and its branch
    # 235 um more to a far leaf (run 023).
    set parts [gate_parts $items $span]
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach part $parts {
      lassign [part_centre $part] x y
      set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
      if { $nearest_distance eq "" || $distance < $nearest_distance } {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    set copy 0
    set index 0
    foreach part $parts {
      if { $index == $nearest } {
        set driver $gate
        set driver_net $gated_net
      } else {
        incr copy
        set driver [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
        foreach term [$gate getITerms] {
          set input_net [$term getNet]
          if { $input_net != "NULL" && ![$term isOutputSignal] && [[$term getMTerm] getSigType] ni {POWER GROUND} } {
            [$driver findITerm [[$term getMTerm] getName]] connect $input_net
          }
        }
        set driver_net [odb::dbNet_create $block "[$gated_net getName]_clone$copy"]
        $driver_net setSigType CLOCK
        [$driver findITerm GCLK] connect $driver_net
        incr copies
      }
      lassign [part_centre $part] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED

      # Build the branch and hang it on the gate
      set levels 0
      while { [llength $part] > $::env(CLOCK_BRANCH_LEAF_PINS) * (4 ** $levels) } {
        incr levels
      }
      [lindex [branch_build $part $levels] 0] connect $driver_net
      incr index
    }
    incr gates
  }
  puts "Clock branches: $gates clock gates rebuilt with $copies copies and $branch_index buffers in place of $removed"
}

# Find the registers below a clock net, through buffers and clock gates
proc clock_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match DFF* $master] || [string match SDF* $master] } {
        lappend sinks $inst
      } elseif { [string match BUF* $master] || [string match ICG* $master] } {
        set output [$inst findITerm [expr { [string match ICG* $master] ? "GCLK" : "Y" }]]
        if { [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Find the tree nets below a net, through buffers only
proc subtree_nets { net } {
  set found [dict create [$net getName] 1]
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && ![dict exists $found [$output getName]] } {
        dict set found [$output getName] 1
        lappend nets $output
      }
    }
  }
  return $found
}

proc mean_arrival { insts } {
  set sum 0.0
  foreach inst $insts {
    set sum [expr { $sum + [clock_arrival $inst] }]
  }
  return [expr { $sum / [llength $insts] }]
}

# List the buffers between a register and its clock port, nearest first
proc clock_path { inst } {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return {}
    }
    lappend path [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# Move a point inside a macro just past its nearest edge. The macros' boxes are read once a session,
# since the fanout trees ask for thousands of points.
proc clear_of_macros { x y } {
  global macro_boxes
  set block [ord::get_db_block]
  if { ![info exists macro_boxes] } {
    set macro_boxes {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set moves [list [list [expr { $x - $x0 }] [expr { $x0 - $margin }] $y] \
      [list [expr { $x1 - $x }] [expr { $x1 + $margin }] $y] \
      [list [expr { $y - $y0 }] $x [expr { $y0 - $margin }]] \
      [list [expr { $y1 - $y }] $x [expr { $y1 + $margin }]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] step x y
  }
  return [list $x $y]
}

# Move a group's clock input to the tree net, with up to eight buffers in series, whose arrival brings the
# group's registers nearest the target in the worse of the views. A view is a dict of each candidate net's
# arrival and the arrival wanted at the input. Nets within reach of the group's input are tried with any
# number of buffers, and nets up to 120 um away with a buffer at least every 40 um, spread along the way;
# nets in the group's own subtree never are. Without the far nets, an export gate found no net within
# 40 um early enough and was moved to one 118 ps late (run 023). With up to three buffers, scatter leaves
# whose nearest tree nets came about 130 ps too early or 128 ps too late stayed 124 ps after the mean
# (run 027).
proc move_clock_input { iterm candidates views own reach label } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_delay 25.0
  set segment 40.0
  set farthest [expr { max($reach, 120.0) }]
  lassign [$iterm getAvgXY] found x y
  set current [$iterm getNet]

  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_x net_y
    set name [$net getName]
    if { [dict exists $own $name] } {
      continue
    }
    set distance [expr { double(abs($net_x - $x) + abs($net_y - $y)) / $dbu }]
    if { $distance > $farthest } {
      continue
    }
    set fewest [expr { $distance > $reach ? max(0, int(ceil($distance / $segment)) - 1) : 0 }]
    for { set stages $fewest } { $stages <= 8 } { incr stages } {
      set miss 0.0
      foreach view $views {
        set miss [expr { max($miss, abs([dict get $view arrivals $name] + $stages * $buffer_delay - [dict get $view wanted])) }]
      }
      set cost [expr { $miss + 0.25 * $distance }]
      if { $best eq "" || $cost < $best_cost } {
        lassign [list $net $stages $cost $miss $distance $net_x $net_y] best best_stages best_cost best_miss \
          best_distance best_x best_y
      }
    }
  }
  if { $best eq "" || ($best == $current && $best_stages == 0) } {
    puts "Clock balance: $label stays"
    return 0
  }

  # Hang the input on the chosen net through its buffers, spread evenly from the net's driver to the input
  global clock_balance_index
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  if { [$current getFirstOutput] != "NULL" } {
    set master [[[$current getFirstOutput] getInst] getMaster]
  }
  $iterm disconnect
  set input $best
  for { set stage 0 } { $stage < $best_stages } { incr stage } {
    set buffer [odb::dbInst_create $block $master clock_balance_buf_$clock_balance_index]
    set net [odb::dbNet_create $block clock_balance_net_$clock_balance_index]
    incr clock_balance_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set share 1.0
    if { $best_distance > $reach } {
      set share [expr { double($stage + 1) / ($best_stages + 1) }]
    }
    lassign [clear_of_macros [expr { int($best_x + $share * ($x - $best_x)) }] [expr { int($best_y + $share * ($y - $best_y)) }]] \
      buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set input $net
  }
  $iterm connect $input
  puts [format "Clock balance: %s from %s to %s (%d in series, %.1f um), %.0f ps from the aim" \
    $label [$current getName] [$best getName] $best_stages $best_distance $best_miss]
  return 1
}

# Estimate the arrivals at every candidate net and the arrival wanted at each group's input, in two views.
# The flow's own estimate puts clock wires on M5's resistance, and the platform's 51 ohm/um weigh long wires
# 2.7 times as much.
# With CLOCK_BALANCE_ROUTE set, the one view is the global route's own parasitics instead: on run 028's
# placement the route brought the clock to the leaves 117 to 292 ps after the M5 estimate (run 029).
proc balance_views { root candidates groups } {
  set views {}
  set estimates {platform M5}
  if { [env_var_equals CLOCK_BALANCE_ROUTE 1] } {
    set estimates {route}
  }
  foreach estimate $estimates {
    if { $estimate eq "route" } {
      clock_route_parasitics
    } else {
      if { $estimate eq "platform" } {
        source $::env(PLATFORM_DIR)/setRC.tcl
      } else {
        set_wire_rc -clock -layer M5
      }
      estimate_parasitics -placement
    }
    set arrivals [dict create]
    foreach candidate $candidates {
      set net [lindex $candidate 0]
      set driver [$net getFirstOutput]
      set arrival 0.0
      if { $driver != "NULL" } {
        set arrival [pin_arrival [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]]
      }
      dict set arrivals [$net getName] $arrival
    }
    set sum 0.0
    set count 0
    set means {}
    foreach group $groups {
      set group_sum 0.0
      foreach inst [lindex $group 1] {
        set group_sum [expr { $group_sum + [clock_arrival $inst] }]
      }
      set sum [expr { $sum + $group_sum }]
      incr count [llength [lindex $group 1]]
      lappend means [expr { $group_sum / [llength [lindex $group 1]] }]
    }
    set target [expr { $sum / $count }]
    set wanted {}
    set offsets {}
    foreach group $groups mean $means {
      set input [lindex $group 0]
      lappend wanted [expr { [pin_arrival [get_pins "[string map {\\ {}} [pin_name $input]]"]] + $target - $mean }]
      lappend offsets [expr { $mean - $target }]
    }
    lappend views [dict create arrivals $arrivals target $target wanted $wanted offsets $offsets]
  }
  return $views
}

# Route the design globally once, then again only the nets changed since, and estimate parasitics on the route.
# The clock nets route without their wider-spacing rule, as at the global-route stage.
proc clock_route_parasitics { } {
  if { ![info exists ::clock_route_open] } {
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getNonDefaultRule] != "NULL" } {
        $net setNonDefaultRule NULL
      }
    }
    log_cmd global_route -allow_congestion -congestion_iterations 10
    set ::clock_route_open 1
  } else {
    log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 10
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc close_clock_route { } {
  if { [info exists ::clock_route_open] } {
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    unset ::clock_route_open
  }
}

# Measure from a clock pin to its driver in um
proc driver_distance { iterm } {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" } {
    return 0.0
  }
  lassign [$iterm getAvgXY] found x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  return [expr { double(abs($driver_x - $x) + abs($driver_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Collect the leaves of the ungated registers, each a buffer and the registers that it drives. Registers that
# the tree builder left on a net among its buffers get leaf buffers of their own, one for each 20 um part,
# because a lane's credit register at the west edge hung on a buffer 75 um away, with 127 ps of slew (run 023).
proc ungated_leaves { ungated } {
  global clock_balance_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net [dict create]
  foreach inst $ungated {
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  set added 0
  dict for {name insts} $by_net {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set own [dict create]
    foreach inst $insts {
      dict set own [$inst getName] 1
    }
    set alone [expr { $driver != "NULL" }]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && ![dict exists $own [[$iterm getInst] getName]] } {
        set alone 0
      }
    }
    if { $alone } {
      lappend leaves [list [$driver getInst] $insts]
      continue
    }

    # Cut the stray registers into parts, each behind a buffer at its centre
    set items {}
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm [expr { int($x) }] [expr { int($y) }]]
    }
    foreach part [gate_parts $items [expr { 20 * $dbu }]] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)] clock_leaf_buf_$clock_balance_index]
      set leaf_net [odb::dbNet_create $block clock_leaf_net_$clock_balance_index]
      incr clock_balance_index
      incr added
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      lassign [part_centre $part] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set registers {}
      foreach item $part {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $leaf_net
        lappend registers [$iterm getInst]
      }
      lappend leaves [list $buffer $registers]
    }
  }
  puts "Clock balance: [llength $leaves] leaves of ungated registers, $added of them new"
  return $leaves
}

# Take out the clock buffers that drive nothing, such as delay buffers bypassed above
proc remove_idle_clock_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net == "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# List a clock's tree nets with their drivers' places
proc balance_candidates { root } {
  return [lmap candidate [tree_nets $root] { list [lindex $candidate 0] [lindex $candidate 2] [lindex $candidate 3] }]
}

# Move each group that lies 12 ps or more from the mean in either view, or whose input is more than 40 um
# from its driver. A leaf's own subtree is read again, since other leaves may hang below it by then.
proc balance_groups { candidates views groups reach } {
  set moved 0
  set index 0
  foreach group $groups {
    lassign $group input registers buffer label
    set offsets [lmap view $views { lindex [dict get $view offsets] $index }]
    set group_views [lmap view $views { dict create arrivals [dict get $view arrivals] wanted [lindex [dict get $view wanted] $index] }]
    incr index
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr { abs($offset) } }]]
    if { $worst < 12.0 && [driver_distance $input] <= 40 } {
      continue
    }
    set own [dict create]
    if { $buffer ne "" } {
      set own [subtree_nets [[$buffer findITerm Y] getNet]]
    }
    if { [llength $offsets] == 1 } {
      set text [format "%s (%+.0f ps from the mean on the global route)" $label {*}$offsets]
    } else {
      set text [format "%s (%+.0f ps from the mean with the platform's clock wires, %+.0f ps on M5)" $label {*}$offsets]
    }
    incr moved [move_clock_input $input $candidates $group_views $own $reach $text]
  }
  return $moved
}

# Sort a clock's registers into the clock gates' groups and the ungated registers. Return all registers, the
# ungated ones, and a group for each gate: its clock pin, its registers, no buffer, and its name.
proc register_groups { root } {
  set gated [dict create]
  set ungated {}
  set all {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match ICG* $master] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net == "NULL" || [clock_root $clock_net] ne $root } {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if { [llength $sinks] } {
      dict set gated [$inst getName] $sinks
      lappend all {*}$sinks
    }
  }
  foreach leaf [clock_leaves] {
    lassign $leaf x y net leaf_root inst
    if { $leaf_root eq $root && ![string match ICG* [[$inst getMaster] getName]] } {
      lappend ungated $inst
    }
  }
  lappend all {*}$ungated
  set gated_groups {}
  dict for {name sinks} $gated {
    lappend gated_groups [list [[[ord::get_db_block] findInst $name] findITerm CLK] $sinks "" $name]
  }
  return [list $all $ungated $gated_groups]
}

# Balance each register group of a clock to the mean arrival of all its registers. The tree builder balances
# the clock gates' pins against the ungated registers and does not see the branches rebuilt below them, and
# after the rebuild the groups lay from 135 ps before to 86 ps after the mean (run 017).
proc balance_register_groups { root } {
  global clock_balance_index
  set clock_balance_index 0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  lassign [register_groups $root] all ungated gated_groups
  set target [mean_arrival $all]
  puts [format "Clock balance: %d registers of %s, mean arrival %.0f ps, %d clock gates, %d ungated registers" \
    [llength $all] $root $target [llength $gated_groups] [llength $ungated]]

  # Balance the ungated registers below their deepest common buffer
  set moved 0
  set common [lreverse [clock_path [lindex $ungated 0]]]
  foreach inst [lrange $ungated 1 end] {
    set path [lreverse [clock_path $inst]]
    set length 0
    while { $length < [llength $common] && $length < [llength $path] && [lindex $common $length] == [lindex $path $length] } {
      incr length
    }
    set common [lrange $common 0 [expr { $length - 1 }]]
  }
  if { [llength $common] } {
    set top [lindex $common end]
    set gated_below 0
    foreach sink [clock_sinks [[$top findITerm Y] getNet]] {
      if { [lsearch -exact $ungated $sink] < 0 } {
        incr gated_below
      }
    }
    if { $gated_below } {
      puts "Clock balance: [$top getName] also clocks $gated_below gated registers, so the ungated registers stay"
    } else {
      set candidates [balance_candidates $root]
      set groups [concat [list [list [$top findITerm A] $ungated $top "ungated registers below [$top getName]"]] $gated_groups]
      incr moved [balance_groups $candidates [balance_views $root $candidates $groups] [lrange $groups 0 0] 80]
    }
  }

  # Group each leaf of the ungated registers and each clock gate's registers. The tree builder's leaves lay
  # from 75 ps before to 91 ps after the mean, with the port registers at the die edges the latest, and a
  # gate copied from another still hangs on that gate's net, which can be far away (run 023).
  set groups {}
  foreach leaf [ungated_leaves $ungated] {
    lassign $leaf buffer registers
    lappend groups [list [$buffer findITerm A] $registers $buffer "ungated registers below [$buffer getName]"]
  }
  set groups [concat $groups $gated_groups]

  balance_passes $root $groups $all 0 $moved 0
}

# Balance the groups twice, so that the second pass corrects the buffer delays that the first assumed, then
# report the spread of all registers about their mean. With route_only set, the spread is read on the global
# route alone, whose parasitics stay in place. The counts start from the groups already moved and the first
# buffer index of this balance.
proc balance_passes { root groups all route_only moved first_index } {
  global clock_balance_index
  # Leaf outputs and other groups' delay chains are left out of the candidates, because a scatter leaf hung on
  # a neighbour leaf's output, the neighbour then moved one level later, and the first leaf ended 151.6 ps
  # after the mean (run 027).
  set leaf_nets [dict create]
  foreach group $groups {
    set buffer [lindex $group 2]
    if { $buffer ne "" && [[$buffer findITerm Y] getNet] != "NULL" } {
      dict set leaf_nets [[[$buffer findITerm Y] getNet] getName] 1
    }
  }
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set candidates {}
    foreach candidate [balance_candidates $root] {
      set name [[lindex $candidate 0] getName]
      if { ![dict exists $leaf_nets $name] && ![string match clock_balance_net_* $name] } {
        lappend candidates $candidate
      }
    }
    incr moved [balance_groups $candidates [balance_views $root $candidates $groups] $groups 40]
  }

  # Remove idle buffers and report the spread
  set removed [remove_idle_clock_buffers]
  puts [format "Clock balance: %d groups moved, %d idle buffers removed, %d buffers added" $moved $removed \
    [expr { $clock_balance_index - $first_index }]]
  set estimates {platform M5}
  if { [env_var_equals CLOCK_BALANCE_ROUTE 1] } {
    set estimates [expr { $route_only ? {route} : {route platform M5} }]
  }
  foreach estimate $estimates {
    if { $estimate eq "route" } {
      clock_route_parasitics
      close_clock_route
    } elseif { $estimate eq "platform" } {
      source $::env(PLATFORM_DIR)/setRC.tcl
      estimate_parasitics -placement
    } else {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    set after [mean_arrival $all]
    set spread 0.0
    foreach inst $all {
      set spread [expr { max($spread, abs([clock_arrival $inst] - $after)) }]
    }
    puts [format "Clock balance: %s estimate, mean %.0f ps, farthest register %.0f ps from it" $estimate $after $spread]
  }
}

# Balance the register groups again on the global route, before the global-route stage repairs timing. The tree
# stage balances on placement estimates, and on run 030's F2 the route then brought a lane queue's gated branch
# 76 ps after the mean at the fast corner and a gather gate 148 ps after its scan neighbour's, with 8,550
# endpoints inside the hold margin at global route (run 031). The route must exist; it is extended
# incrementally after each pass and its parasitics stay in place.
proc balance_register_groups_on_route { root } {
  global clock_balance_index
  set clock_balance_index [next_clock_balance_index]
  set ::env(CLOCK_BALANCE_ROUTE) 1
  set_propagated_clock [all_clocks]
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if { [$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]] && $output != "NULL"
      && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      $inst setDoNotTouch 0
    }
  }
  lassign [register_groups $root] all ungated gated_groups
  puts [format "Clock balance on the route: %d registers of %s, %d clock gates, %d ungated registers" \
    [llength $all] $root [llength $gated_groups] [llength $ungated]]
  set groups {}
  foreach leaf [ungated_leaves $ungated] {
    lassign $leaf buffer registers
    lappend groups [list [$buffer findITerm A] $registers $buffer "ungated registers below [$buffer getName]"]
  }
  log_cmd global_route -start_incremental
  set ::clock_route_open 1
  balance_passes $root [concat $groups $gated_groups] $all 1 0 $clock_balance_index
  protect_clock_buffers
}

# Number new balance buffers after those of the tree stage
proc next_clock_balance_index { } {
  set next 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^clock_(?:balance|leaf)_buf_([0-9]+)$} [$inst getName] -> index] } {
      set next [expr { max($next, $index + 1) }]
    }
  }
  return $next
}

# Keep timing repair off the clock buffers. Its threshold swap put the trunk's buffers on SLVT after the
# balance above and brought the gated registers 40 ps ahead of the ungated ones (run 017).
# global_connect skips a do-not-touch instance, so the supplies are connected first: run 037's routed top had
# 10,046 supply pins on no net, every one on a clock buffer kept here, and global_connect connected them all
# once the flag was cleared on that database.
proc protect_clock_buffers { } {
  global_connect
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
      continue
    }
    $inst setDoNotTouch 1
    incr count
  }
  puts "Clock buffers: $count kept from timing repair"
}

