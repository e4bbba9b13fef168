# Top after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu_of { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc um_of { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc driver_of { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  return "NULL"
}

proc move_to { inst x y } {
  $inst setLocation [dbu_of $x] [dbu_of $y]
  $inst setPlacementStatus PLACED
}

# Lift the floorplan's fences
# They serve global placement only: repair and clock buffers join no group, and legalization would push
# them out of a fenced region.
foreach group [$block getGroups] {
  set region [$group getRegion]
  puts "Fence [$group getName]: [llength [$group getInsts]] cells placed, fence lifted"
  odb::dbGroup_destroy $group
  if { $region != "NULL" } {
    odb::dbRegion_destroy $region
  }
}

# Block edges
set tiles [instances_of pfe_tile]
set banks [instances_of fakeram7_256x34]
set north_row_y0 [tcl::mathfunc::min {*}[lmap t $tiles { expr { [[$t getBBox] yMin] > [$core yMax] / 2 ? [[$t getBBox] yMin] : [$core yMax] } }]]
set north_row_y1 [tcl::mathfunc::max {*}[lmap t $tiles { [$t getBBox] yMax }]]
set south_row_y0 [tcl::mathfunc::min {*}[lmap t $tiles { [$t getBBox] yMin }]]
set south_row_y1 [tcl::mathfunc::max {*}[lmap t $tiles { expr { [[$t getBBox] yMax] < [$core yMax] / 2 ? [[$t getBBox] yMax] : [$core yMin] } }]]
set north_strip_y [um_of [expr { ($north_row_y1 + [$core yMax]) / 2 }]]
set south_strip_y [um_of [expr { ([$core yMin] + $south_row_y0) / 2 }]]
set band_y0 $south_row_y1
set band_y1 $north_row_y0

# Tile columns and coefficient pairs as x spans in dbu
set columns {}
foreach tile $tiles {
  set span [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]]
  if { [lsearch -exact $columns $span] < 0 } {
    lappend columns $span
  }
}
set columns [lsort -integer -index 0 $columns]
set bank_spans [lsort -integer -index 0 [lmap b $banks { list [[$b getBBox] xMin] [[$b getBBox] xMax] }]]
set pairs {}
foreach {left right} $bank_spans {
  lappend pairs [list [lindex $left 0] [lindex $right 1]]
}

proc span_index { spans x } {
  set best -1
  set best_distance 0
  for { set i 0 } { $i < [llength $spans] } { incr i } {
    lassign [lindex $spans $i] x0 x1
    set distance [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Nets that a register reaches directly or through repeaters
proc register_nets { register } {
  set nets {}
  set queue [list [output_net $register]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" || [lsearch -exact $nets $net] >= 0 } {
      continue
    }
    lappend nets $net
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { [$term isInputSignal] && [is_repeater $inst] } {
        lappend queue [output_net $inst]
      }
    }
  }
  return $nets
}

# Cut a quasi-static net at one repeater per span, placed in a strip
# A repeater drives the loads of its span that match the load pattern, and
# its net runs down across the tile row on M7. The net from the register to
# the repeaters then lies along the strip, out of the band.
set ::strip_repeaters 0
proc strip_repeat { net spans strip_y load_pattern } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set groups [dict create]
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { ![string match $load_pattern [$inst getName]] } {
      continue
    }
    lassign [$term getAvgXY] found x y
    if { !$found } {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
    dict lappend groups [span_index $spans $x] [list $term $x]
  }
  dict for {span members} $groups {
    set sum 0
    foreach member $members {
      set sum [expr { $sum + [lindex $member 1] }]
    }
    set x_dbu [expr { $sum / [llength $members] }]
    set x [um_of $x_dbu]
    set y $strip_y
    if { $x_dbu > $::open_band_x } {
      set y $::band_middle_y
    }
    set name "strip_repeater_$::strip_repeaters"
    incr ::strip_repeaters
    set repeater [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach member $members {
      set term [lindex $member 0]
      $term disconnect
      $term connect $branch
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $branch
    move_to $repeater $x $y
  }
}

proc repeat_registers { pattern spans strip_y load_pattern } {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] && [is_register $inst] } {
      lappend registers $inst
    }
  }

  # Take out the buffers that timing-driven placement put on these nets
  # They are bypassed one by one: remove_buffers with a name it does not match strips every buffer of the design.
  foreach register $registers {
    set bypassed 1
    while { $bypassed } {
      set bypassed 0
      foreach net [register_nets $register] {
        set buffer [driver_of $net]
        if { $buffer == "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$net getBTerms]] > 0 } {
          continue
        }
        set source [[$buffer findITerm A] getNet]
        foreach term [$net getITerms] {
          if { [$term getInst] != $buffer } {
            $term disconnect
            $term connect $source
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set bypassed 1
        break
      }
    }
  }

  foreach register $registers {
    foreach net [register_nets $register] {
      strip_repeat $net $spans $strip_y $load_pattern
    }
  }
  set registers [llength $registers]
  if { $registers == 0 } {
    utl::error FLW 861 "no register matches $pattern"
  }
  return $registers
}

# Send the box lengths along the north strip to each column's copies, one repeater above each tile column
# A column whose copies lie east of the coefficient row gets its repeater in the band, which is nearly empty
# there, while the north strip carries the outputs of three tile columns (run 022).
set ::open_band_x [expr { [lindex $pairs end 1] + [dbu_of 1.08] }]
set ::band_middle_y [um_of [expr { ($band_y0 + $band_y1) / 2 }]]
set count [repeat_registers {u_registers/box_*} $columns $north_strip_y g_column*]
puts "Strip repeaters: $count box-length registers, $::strip_repeaters repeaters in the north strip or the open band"

# Put the register block's coefficient-write registers in the south strip below the middle of the pairs
# From the register block at the east end, the bank number took the whole cycle in wire and repeaters to the
# west pairs (-225.5 ps after the tree, run 026); from the middle, the registers' inputs and outputs each take
# half the way.
set write_x [um_of [expr { ([lindex $pairs 0 0] + [lindex $pairs end 1]) / 2 }]]
# The inverters on their outputs go with them, since the scan flop has only QN: left behind, they sent each
# bit back east and west again (-254.4 ps at a pair's address after the tree, run 026).
set moved 0
set inverters 0
foreach inst [$block getInsts] {
  if { [string match u_registers/coeff_write* [$inst getName]] && [is_register $inst] } {
    move_to $inst $write_x $south_strip_y
    incr moved
    set net [output_net $inst]
    if { $net == "NULL" } {
      continue
    }
    foreach term [$net getITerms] {
      if { [$term isInputSignal] && [regexp {^INVx} [[[$term getInst] getMaster] getName]] } {
        move_to [$term getInst] $write_x $south_strip_y
        incr inverters
      }
    }
  }
}
if { $moved == 0 } {
  utl::error FLW 864 "no coefficient-write register found"
}
puts "Coefficient writes: $moved registers and $inverters output inverters placed at x $write_x um in the south strip"

# Send the coefficient writes along the south strip, one repeater below each coefficient pair
set before $::strip_repeaters
set count [repeat_registers {u_registers/coeff_write*} $pairs $south_strip_y u_gather/*]
puts "Strip repeaters: $count coefficient-write registers, [expr { $::strip_repeaters - $before }] repeaters in the south strip"

# Send each tile's outputs and out_ready along its strip, to a repeater at the strip's east end
# Without it, the Steiner tree of an output bent down a gap between tile columns towards the scatter, and
# placement's design repair put its wire repeaters in the gap: 360 in the gap between columns 0 and 1, whose
# pin access overflowed the gap's vertical tracks beside each strip (run 028).
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set east_x [expr { [um_of [lindex $columns end 1]] - 3.0 }]
set repeated 0
foreach tile $tiles {
  set y [expr { [[$tile getBBox] yMin] > [$core yMax] / 2 ? $north_strip_y : $south_strip_y }]
  foreach term [$tile getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || ![string match out_* [[$term getMTerm] getName]] } {
      continue
    }
    set name "tile_output_repeater_$repeated"
    incr repeated
    set repeater [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    if { [$term isOutputSignal] } {
      # The repeater takes every load of the tile's output
      foreach load [$net getITerms] {
        if { $load != $term } {
          $load disconnect
          $load connect $branch
        }
      }
      foreach port [$net getBTerms] {
        $port connect $branch
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $branch
    } else {
      # The repeater drives the tile's input alone
      $term disconnect
      $term connect $branch
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $branch
    }
    move_to $repeater $east_x $y
  }
}
if { $repeated == 0 } {
  utl::error FLW 866 "no tile output found"
}
puts "Tile outputs: $repeated repeaters at x $east_x um in the strips"

# Path from a port back to a register whose name matches, through at most twelve cells
proc port_path { port_name register_pattern } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 862 "port $port_name has no net"
  }
  set frontier [list [list [driver_of [$port getNet]]]]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    set next {}
    foreach path $frontier {
      set inst [lindex $path end]
      if { $inst == "NULL" } {
        continue
      }
      if { [is_register $inst] } {
        if { [string match $register_pattern [$inst getName]] } {
          return $path
        }
        continue
      }
      foreach term [$inst getITerms] {
        if { [$term isInputSignal] && [$term getNet] != "NULL" } {
          lappend next [concat $path [list [driver_of [$term getNet]]]]
        }
      }
    }
    set frontier $next
  }
  utl::error FLW 863 "no path from $register_pattern to $port_name"
}

proc place_at_port { port_name register_pattern inset } {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set y [um_of [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set x [um_of [expr { [$box xMin] <= [$core xMin] ? [$core xMin] + [dbu_of $inset] : [$core xMax] - [dbu_of $inset] - [dbu_of 1.5] }]]
  set names {}
  foreach inst [port_path $port_name $register_pattern] {
    move_to $inst $x $y
    lappend names [$inst getName]
  }
  puts "Port $port_name: [join $names {, }] placed beside the pin"
}

# Put the lane credit and export valid registers, their port gates and their ports' enable stages beside their pins
# These outputs leave with about 300 ps after their 65% and 45% output budgets.
proc place_beside_port { port_name pattern inset } {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set y [um_of [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set x [um_of [expr { [$box xMin] <= [$core xMin] ? [$core xMin] + [dbu_of $inset] : [$core xMax] - [dbu_of $inset] - [dbu_of 1.5] }]]
  set moved 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      move_to $inst $x $y
      incr moved
    }
  }
  if { $moved == 0 } {
    utl::error FLW 865 "no cell matches $pattern"
  }
}

for { set lane 0 } { $lane < 8 } { incr lane } {
  place_at_port lane_credit\[$lane\] [string map [list LANE $lane] {g_lane\\\[LANE\\\].u_lane_queue/lane_credit*}] 0.5
  place_beside_port lane_credit\[$lane\] [string map [list LANE $lane] {g_lane_port\\\[LANE\\\].u_port_reset/*}] 2.0
}
place_at_port export_valid {u_export/held_valid\\\[0\\\]*} 0.5
place_beside_port export_valid {u_export_port_reset/*} 2.0

# Put the core reset synchronizer at the middle of the die, in the band's north channel
# Its port-enable register gates both lane_credit on the west edge and export_valid on the east edge.
set middle_x [um_of [expr { ([$core xMin] + [$core xMax]) / 2 }]]
set channel_y [um_of [expr { $band_y1 - [dbu_of 3.0] }]]
set moved 0
foreach inst [$block getInsts] {
  if { [string match u_core_reset/* [$inst getName]] } {
    move_to $inst $middle_x $channel_y
    incr moved
  }
}
puts "Core reset synchronizer: $moved cells placed at x $middle_x um, y $channel_y um"

source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
