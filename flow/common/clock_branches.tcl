# Clock branches

# Tools shared with the macro clocks: clock_root, clock_leaves, clock_arrival, pin_arrival, tree_nets, pin_name
source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl

# Build one clock gate's branch again: the registers are cut four ways, each
# cut along the longer side of the group at the widest gap in its middle half
# (anywhere, for the cuts into leaves), or at the median where no gap is wider
# than 10 um. Every register of the gate is the same number of buffers below
# it, with leaves of at most CLOCK_BRANCH_LEAF_PINS registers and each buffer
# at its group's centre of gravity. The tree builder left leaf buffers up to
# 100 um from the scatter's entry registers that they drove, with 174 ps of
# slew at those pins at the typical corner (run 017).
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

proc rebuild_gated_branches { root } {
  global branch_index
  set branch_index 0
  set block [ord::get_db_block]
  set gates 0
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

    # Build the branch and hang it on the gate
    set levels 0
    while { [llength $items] > $::env(CLOCK_BRANCH_LEAF_PINS) * (4 ** $levels) } {
      incr levels
    }
    [lindex [branch_build $items $levels] 0] connect $gated_net
    incr gates
  }
  puts "Clock branches: $gates clock gates rebuilt with $branch_index buffers in place of $removed"
}

# Register instances below a clock net, through buffers and clock gates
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

# Nets of the tree below a net, through buffers only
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

# The buffers between a register and its clock port, nearest first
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

# Move a group's clock input to the tree net, with up to three buffers in series, whose arrival brings the
# group's registers nearest the target. Nets within reach of the group's input are tried, and nets in the
# group's own subtree never are.
proc move_clock_input { iterm candidates mean target own reach label } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_delay 25.0
  set pin [get_pins "[string map {\\ {}} [pin_name $iterm]]"]
  set input_arrival [pin_arrival $pin]
  set wanted [expr { $input_arrival + $target - $mean }]
  lassign [$iterm getAvgXY] found x y
  set current [$iterm getNet]

  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival net_x net_y
    if { [dict exists $own [$net getName]] } {
      continue
    }
    set distance [expr { double(abs($net_x - $x) + abs($net_y - $y)) / $dbu }]
    if { $distance > $reach && $net != $current } {
      continue
    }
    for { set stages 0 } { $stages <= 3 } { incr stages } {
      set cost [expr { abs($arrival + $stages * $buffer_delay - $wanted) + 0.25 * $distance }]
      if { $best eq "" || $cost < $best_cost } {
        lassign [list $net $stages $cost $arrival $distance] best best_stages best_cost best_arrival best_distance
      }
    }
  }
  if { $best eq "" || ($best == $current && $best_stages == 0) } {
    puts [format "Clock balance: %s stays, registers at %.0f ps against %.0f ps" $label $mean $target]
    return 0
  }

  # Hang the input on the chosen net through its buffers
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
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    set input $net
  }
  $iterm connect $input
  puts [format "Clock balance: %s from %s to %s (%d in series, %.1f um), registers at %.0f ps against %.0f ps, shift %+.0f ps" \
    $label [$current getName] [$best getName] $best_stages $best_distance $mean $target \
    [expr { $best_arrival + $best_stages * $buffer_delay - $input_arrival }]]
  return 1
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

# Balance the register groups of a clock to the mean arrival of all its registers: the ungated registers as
# one group below their deepest common buffer, and the registers of each clock gate. The tree builder
# balances the clock gates' pins against the ungated registers and knows nothing of the branches built
# again below them: after the rebuild the groups lay from 135 ps before to 86 ps after the mean (run 017).
proc balance_register_groups { root } {
  global clock_balance_index
  set clock_balance_index 0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Sort the registers by group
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
  set target [mean_arrival $all]
  puts [format "Clock balance: %d registers of %s, mean arrival %.0f ps, %d clock gates, %d ungated registers" \
    [llength $all] $root $target [dict size $gated] [llength $ungated]]

  # Ungated registers, below their deepest common buffer
  set candidates [tree_nets $root]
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
    set own [subtree_nets [[$top findITerm Y] getNet]]
    set gated_below 0
    foreach sink [clock_sinks [[$top findITerm Y] getNet]] {
      if { [lsearch -exact $ungated $sink] < 0 } {
        incr gated_below
      }
    }
    if { $gated_below } {
      puts "Clock balance: [$top getName] also clocks $gated_below gated registers, so the ungated registers stay"
    } else {
      incr moved [move_clock_input [$top findITerm A] $candidates [mean_arrival $ungated] $target $own 80 \
        "ungated registers below [$top getName]"]
    }
  }

  # Each clock gate's registers, against the tree as it now stands
  estimate_parasitics -placement
  set candidates [tree_nets $root]
  dict for {name sinks} $gated {
    set gate [[ord::get_db_block] findInst $name]
    set mean [mean_arrival $sinks]
    if { abs($mean - $target) < 12.0 } {
      continue
    }
    incr moved [move_clock_input [$gate findITerm CLK] $candidates $mean $target [dict create] 40 $name]
  }

  set removed [remove_idle_clock_buffers]
  estimate_parasitics -placement
  set after [mean_arrival $all]
  set spread 0.0
  foreach inst $all {
    set spread [expr { max($spread, abs([clock_arrival $inst] - $after)) }]
  }
  puts [format "Clock balance: %d groups moved, %d idle buffers removed, %d buffers added; mean %.0f ps, farthest register %.0f ps from it" \
    $moved $removed $clock_balance_index $after $spread]
}

# Keep timing repair off the clock buffers. Its threshold swap put the trunk's buffers on SLVT after the
# balance above and brought the gated registers 40 ps ahead of the ungated ones (run 017).
proc protect_clock_buffers { } {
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

