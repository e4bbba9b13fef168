# Fanout trees

source $::env(PROJECT_DIR)/flow/common/clock_branches.tcl
source $::env(PROJECT_DIR)/flow/common/scan_common.tcl

# Build a tree for each quarter of the loads, for the net's own driver to drive. A buffer for the whole and
# trees from 17 loads on made paths through several such nets slower than the chains (run 026).
proc fanout_tree_quarters { items } {
  set inputs {}
  foreach half [branch_split $items] {
    foreach quarter [branch_split $half] {
      if { [llength $quarter] } {
        lappend inputs [fanout_tree_build $quarter]
      }
    }
  }
  return $inputs
}

proc fanout_tree_build { items } {
  global fanout_tree_index
  set block [ord::get_db_block]
  set count [llength $items]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr { $sum_x + [lindex $item 1] }]
    set sum_y [expr { $sum_y + [lindex $item 2] }]
  }

  # Split four ways until a group is small enough
  if { $count > $::env(FANOUT_TREE_LEAF_PINS) } {
    set loads [fanout_tree_quarters $items]
    set master $::env(FANOUT_TREE_BUFFER)
  } else {
    set loads $items
    set master $::env(FANOUT_TREE_LEAF_BUFFER)
  }

  # Drive the group from a buffer at its centre, clear of the macros
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] fanout_tree_$fanout_tree_index]
  set net [odb::dbNet_create $block fanout_tree_net_$fanout_tree_index]
  incr fanout_tree_index
  [$buffer findITerm Y] connect $net
  foreach item $loads {
    [lindex $item 0] connect $net
  }
  lassign [clear_of_macros [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

proc build_fanout_trees { } {
  global fanout_tree_index
  set fanout_tree_index 0
  set block [ord::get_db_block]
  set scan_net [scan_enable_net $block]
  foreach master [list $::env(FANOUT_TREE_BUFFER) $::env(FANOUT_TREE_LEAF_BUFFER)] {
    if { [[ord::get_db] findMaster $master] == "NULL" } {
      utl::error FLW 881 "fanout tree buffer $master is not in the library"
    }
  }

  # Choose the nets of many loads, leaving out clocks, supplies, scan enable and macro inputs
  set chosen {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET} || $net eq $scan_net || [$net isDoNotTouch] } {
      continue
    }
    set sinks {}
    set driven 0
    set skip 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driven 1
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$inst isDoNotTouch] } {
        set skip 1
        break
      }
      lappend sinks $iterm
    }
    if { [llength [$net getBTerms]] } {
      set driven 1
    }
    if { !$skip && $driven && [llength $sinks] > $::env(FANOUT_TREE_MIN_PINS) } {
      lappend chosen [list $net $sinks]
    }
  }

  # Hang each net's loads on a tree
  set pins 0
  foreach entry $chosen {
    lassign $entry net sinks
    set items {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      $iterm disconnect
      lappend items [list $iterm [expr { int($x) }] [expr { int($y) }]]
    }
    foreach input [fanout_tree_quarters $items] {
      [lindex $input 0] connect $net
    }
    incr pins [llength $sinks]
  }
  puts "Fanout trees: [llength $chosen] nets of more than $::env(FANOUT_TREE_MIN_PINS) loads, $pins loads, $fanout_tree_index buffers"
}

# Give each net of more than FANOUT_TREE_MIN_PINS loads a tree by position before design repair, which
# buffers such a net as a chain. A 128-bit select in the export went through 14 buffers in series (380 ps)
# before its first gate, and the scatter's, the owner banks' and the dispatch's selects the same way (run 026).
build_fanout_trees
