# Scan enable tree

source $::env(PROJECT_DIR)/flow/common/scan_common.tcl

proc scan_tree_sinks { net sinks_name buffers_name } {
  upvar 1 $sinks_name sinks
  upvar 1 $buffers_name buffers
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] && ![$master isBlock] } {
      lappend buffers $inst
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        scan_tree_sinks [$output getNet] sinks buffers
      }
    } else {
      lappend sinks $iterm
    }
  }
}

proc scan_tree_build { sinks depth } {
  global scan_tree_index scan_tree_block
  set count [llength $sinks]
  set sum_x 0.0
  set sum_y 0.0
  set points {}
  foreach item $sinks {
    lassign $item iterm x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set centre_x [expr { int($sum_x / $count) }]
  set centre_y [expr { int($sum_y / $count) }]

  # Split into four groups until a group is small enough
  if { $count > $::env(SCAN_TREE_LEAF_PINS) } {
    set by_x [lsort -integer -index 1 $sinks]
    set half [expr { $count / 2 }]
    set loads {}
    foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] {
      set by_y [lsort -integer -index 2 $part]
      set quarter [expr { [llength $by_y] / 2 }]
      foreach group [list [lrange $by_y 0 [expr { $quarter - 1 }]] [lrange $by_y $quarter end]] {
        if { [llength $group] > 0 } {
          lappend loads [scan_tree_build $group [expr { $depth + 1 }]]
        }
      }
    }
    set master $::env(SCAN_TREE_BUFFER)
  } else {
    set loads $sinks
    set master $::env(SCAN_TREE_LEAF_BUFFER)
  }

  # Drive the group from a buffer at its centre
  set buffer [odb::dbInst_create $scan_tree_block [[ord::get_db] findMaster $master] scan_en_tree_$scan_tree_index]
  set net [odb::dbNet_create $scan_tree_block scan_en_tree_net_$scan_tree_index]
  incr scan_tree_index
  [$buffer findITerm Y] connect $net
  foreach item $loads {
    lassign $item iterm
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $centre_x $centre_y]
}

# Replace the resizer's scan_en buffers by a tree by position. The resizer buffers scan_en for fanout only,
# and at the top its paths to the 16,000 SE pins took about 1.2 ns with slews far over the limit (run 010).
# The tree is sized for slew, not for speed, because scan_en only has to settle within the shift clock's
# budget, and repair then breaks the long wires.
proc rebuild_scan_enable_tree { } {
  global scan_tree_index scan_tree_block
  set scan_tree_block [ord::get_db_block]
  set scan_tree_index 0
  set root [scan_enable_net $scan_tree_block]
  set sinks {}
  set buffers {}
  scan_tree_sinks $root sinks buffers
  if { [llength $sinks] == 0 } {
    utl::error FLW 871 "scan_en reaches no pin"
  }

  # Remove the old buffers and their nets
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }

  # Build the tree and hang it on the port
  set items {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend items [list $iterm [expr { int($x) }] [expr { int($y) }]]
  }
  set top [scan_tree_build $items 0]

  # Drive the tree from a buffer at the port, since the port's own driver took 364 ps into the wire to the centre
  set port [$scan_tree_block findBTerm scan_en]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $scan_tree_block [[ord::get_db] findMaster $::env(SCAN_TREE_BUFFER)] scan_en_tree_root]
  set net [odb::dbNet_create $scan_tree_block scan_en_tree_net_root]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  [lindex $top 0] connect $net
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  puts "Scan enable: [llength $buffers] buffers replaced by a tree of [expr { $scan_tree_index + 1 }] for [llength $sinks] pins"
}
