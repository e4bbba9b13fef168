# SRAM clock pins

proc master_clock_pins { masters names } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $masters [[$inst getMaster] getName]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [lsearch -exact $names [[$iterm getMTerm] getName]] >= 0 } {
        lappend pins $iterm
      }
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 851 "no clock pin named $names found among $masters"
  }
  return $pins
}

proc sram_clock_pins { } {
  return [master_clock_pins $::env(SRAM_MASTERS) {clk rclk wclk}]
}

proc tile_clock_pins { } {
  return [master_clock_pins $::env(TILE_MASTERS) {core_clk}]
}

# Follow a clock net up through buffers to its port
proc clock_root { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the macro clock pins off the clock before the tree is built, and join them to the tree afterwards.
# The tree builder would put the SRAMs on the macro tree with the hardened tiles, clocking them well before
# the registers around them.
proc detach_sram_clocks { } {
  detach_clock_pins [sram_clock_pins] SRAM
}

proc detach_tile_clocks { } {
  detach_clock_pins [tile_clock_pins] Tile
}

proc detach_clock_pins { pins kind } {
  set count 0
  foreach iterm $pins {
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 852 "[pin_name $iterm] has no clock"
    }
    set root [clock_root [$iterm getNet]]
    if { $root eq "" } {
      utl::error FLW 854 "the clock of [pin_name $iterm] comes from no port through buffers"
    }
    dict set ::detached_clock_roots [pin_name $iterm] $root
    $iterm disconnect
    incr count
  }
  puts "$kind clocks: $count clock pins taken off the tree"
}

# List the leaf nets, which a tree buffer drives to the clock pins of registers or clock gates
proc clock_leaves { } {
  set leaves {}
  set roots [dict create]
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $roots $name] } {
      dict set roots $name [clock_root $net]
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net [dict get $roots $name] $inst]
  }
  return $leaves
}

# Arrivals are the slow corner's late ones. The early arrival is the fast corner's when both are loaded.
proc pin_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc clock_arrival { inst } {
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
  if { [llength $pin] == 0 } {
    utl::error FLW 857 "no timing pin for [$inst getName]/CLK"
  }
  return [pin_arrival $pin]
}

# Move a buffer chain's head to the tree net that brings the arrival at its far pin nearest the target,
# counting the delay from the net to that pin as measured on the present net
proc repick_clock_net { first far_pin target extra candidates weight label } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set head [[$first findITerm A] getNet]
  set driver [$head getFirstOutput]
  set start 0.0
  if { $driver != "NULL" } {
    set start [pin_arrival [get_pins "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]]
  }
  set arrival [expr { [pin_arrival $far_pin] + $extra }]
  set delay [expr { $arrival - $start }]
  lassign [$first getLocation] x y

  # Staying costs only the gap between the measured arrival and the target, so a move must come nearer
  # Without it, a tile moved from 59 ps after its target to 99 ps before it (run 025).
  set best $head
  set best_cost [expr { abs($arrival - $target) }]
  set best_arrival $start
  foreach candidate $candidates {
    lassign $candidate net net_arrival net_x net_y
    set distance [expr { double(abs($net_x - $x) + abs($net_y - $y)) / $dbu }]
    if { $distance > 80 } {
      continue
    }
    set cost [expr { abs($net_arrival + $delay - $target) + $weight * $distance }]
    if { $cost < $best_cost } {
      lassign [list $net $cost $net_arrival] best best_cost best_arrival
    }
  }
  if { $best == $head } {
    puts [format "%s at %.0f ps against %.0f ps, stays" $label $arrival $target]
    return
  }
  [$first findITerm A] disconnect
  [$first findITerm A] connect $best
  puts [format "%s at %.0f ps against %.0f ps, moved from %s to %s, about %.0f ps" $label $arrival $target \
    [$head getName] [$best getName] [expr { $best_arrival + $delay }]]
}

# Build a chain of buffers from a tree net to an SRAM's clock pins
proc sram_chain { master from stages x y tag iterms } {
  set block [ord::get_db_block]
  set input $from
  set chain {}
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set suffix [expr { $stage == 0 ? $tag : "${tag}_$stage" }]
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$suffix]
    set net [odb::dbNet_create $block sram_clknet_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $net
  }
  foreach iterm $iterms {
    $iterm connect $input
  }
  return $chain
}

# Read how far an SRAM's clock is to come before the registers around it, from SRAM_CLOCK_LEAD: pairs of
# master and lead in ps. Both clock pins of a register file share the lead, so its read and write keep their order.
proc sram_clock_lead { name } {
  if { ![env_var_exists_and_non_empty SRAM_CLOCK_LEAD] } {
    return 0.0
  }
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  foreach { lead_master lead } $::env(SRAM_CLOCK_LEAD) {
    if { $lead_master eq $master } {
      return $lead
    }
  }
  return 0.0
}

# Give each SRAM a clock buffer of its own beside its clock pins, on the tree net whose arrival, plus the
# buffer's delay, comes nearest the mean arrival of the registers around the SRAM, with at most four such
# buffers a net. Joining the pins to the nearest register leaf stretched one leaf over every SRAM around it
# and clocked the owner banks' SRAMs 350 to 750 ps after their registers, which are all behind clock gates.
# With two buffers a leaf and an 80 um reach, one owner-bank SRAM took a leaf 66 um away, and its routed
# clock came 480 ps after its registers' (run 011).
proc attach_sram_clocks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_delay 25.0
  set leaf_share 4
  set_propagated_clock [all_clocks]
  set leaves [clock_leaves]
  if { [llength $leaves] == 0 } {
    utl::error FLW 853 "no leaf of the clock tree found"
  }

  # Group the detached pins by SRAM
  set pins_of [dict create]
  foreach iterm [sram_clock_pins] {
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    if { ![info exists ::detached_clock_roots] || ![dict exists $::detached_clock_roots [pin_name $iterm]] } {
      utl::error FLW 855 "[pin_name $iterm] was not taken off a clock in this session"
    }
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }

  set count 0
  set index 0
  set taken [dict create]
  set chains [dict create]
  set candidates [dict create]
  dict for {name iterms} $pins_of {
    set root [dict get $::detached_clock_roots [pin_name [lindex $iterms 0]]]
    lassign [[lindex $iterms 0] getAvgXY] found x y

    # Aim at the mean arrival of the registers within 40 um
    set sum 0.0
    set registers 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net leaf_root inst
      # Registers behind a clock gate have no port root and count too
      if { [string match ICG* [[$inst getMaster] getName]] || ($leaf_root ne "" && $leaf_root ne $root) } {
        continue
      }
      if { abs($leaf_x - $x) + abs($leaf_y - $y) > 40 * $dbu } {
        continue
      }
      set sum [expr { $sum + [clock_arrival $inst] }]
      incr registers
    }
    set target [expr { $registers > 0 ? $sum / $registers - [sram_clock_lead $name] : "" }]

    # Pick the tree net of the same clock that comes nearest the aim, within 40 um if any. A register leaf
    # arrives at the mean already, so an SRAM on it came a buffer late (run 017): nets higher up count too.
    if { ![dict exists $candidates $root] } {
      dict set candidates $root [tree_nets $root]
    }
    set best ""
    foreach reach {40 80} {
      set best_cost 0
      foreach candidate [dict get $candidates $root] {
        lassign $candidate net arrival net_x net_y
        if { [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $leaf_share } {
          continue
        }
        set distance [expr { double(abs($net_x - $x) + abs($net_y - $y)) / $dbu }]
        if { $distance > $reach } {
          continue
        }
        set cost $distance
        if { $target ne "" } {
          set stages [expr { max(1, min(3, int(round(($target - $arrival) / $buffer_delay)))) }]
          set cost [expr { abs($arrival + $stages * $buffer_delay - $target) + 2.0 * $distance }]
        }
        if { $best eq "" || $cost < $best_cost } {
          set best $net
          set best_cost $cost
          set best_arrival $arrival
          set best_distance $distance
        }
      }
      if { $best ne "" } {
        break
      }
    }
    if { $best eq "" } {
      utl::error FLW 856 "no clock net of $root within 80 um of $name"
    }

    # Repeat the buffer where the leaf comes early, up to three in series
    set stages 1
    if { $target ne "" } {
      set stages [expr { int(round(($target - $best_arrival) / $buffer_delay)) }]
      set stages [expr { max(1, min(3, $stages)) }]
    }

    # Copy the net's buffer beside the SRAM, on the net
    dict incr taken [$best getName]
    set master [[[$best getFirstOutput] getInst] getMaster]
    set chain [sram_chain $master $best $stages $x $y $index $iterms]
    incr count [llength $iterms]
    dict set chains $name [list $best $target $chain $iterms $master $x $y]
    puts [format "SRAM clocks: %s on sram_clkbuf_%d (%d in series) from %s, %.1f um away, net at %.0f ps, registers around at %s ps" \
      $name $index $stages [$best getName] $best_distance $best_arrival [expr { $target eq "" ? "none" : [format %.0f $target] }]]
    incr index
  }
  puts "SRAM clocks: $count clock pins on $index buffers of their own"

  # Choose each SRAM's net and chain again, with the delay from the net to the SRAM as measured. A buffer
  # driving both clock pins of a register file (25 fF each) took 55 ps against the 25 ps counted above,
  # and the owner banks' SRAMs came 90 ps after their registers at placement (run 017).
  for { set pass 0 } { $pass < 2 } { incr pass } {
    estimate_parasitics -placement
    dict for {name chain} $chains {
      lassign $chain leaf target buffers iterms master x y
      if { $target eq "" } {
        continue
      }
      set root [dict get $::detached_clock_roots [pin_name [lindex $iterms 0]]]
      set arrival [pin_arrival [get_pins [string map {\\ {}} [pin_name [lindex $iterms 0]]]]]
      set leaf_arrival 0.0
      if { [$leaf getFirstOutput] != "NULL" } {
        set leaf_arrival [pin_arrival [get_pins "[string map {\\ {}} [[[$leaf getFirstOutput] getInst] getName]]/Y"]]
      }
      set fixed [expr { $arrival - $leaf_arrival - [llength $buffers] * $buffer_delay }]
      # Staying costs only the gap between the measured arrival and the target, as for the tiles
      set best $leaf
      set best_stages [llength $buffers]
      set best_cost [expr { abs($arrival - $target) }]
      set best_arrival $leaf_arrival
      foreach candidate [dict get $candidates $root] {
        lassign $candidate net net_arrival net_x net_y
        set distance [expr { double(abs($net_x - $x) + abs($net_y - $y)) / $dbu }]
        if { $distance > 80 } {
          continue
        }
        for { set stages 1 } { $stages <= 3 } { incr stages } {
          set cost [expr { abs($net_arrival + $fixed + $stages * $buffer_delay - $target) + $distance }]
          if { $cost < $best_cost } {
            lassign [list $net $stages $cost $net_arrival] best best_stages best_cost best_arrival
          }
        }
      }
      if { $best == $leaf && $best_stages == [llength $buffers] } {
        puts [format "SRAM clocks: %s at %.0f ps against %.0f ps, stays" $name $arrival $target]
        continue
      }
      set tag "[string map {sram_clkbuf_ {}} [[lindex $buffers 0] getName]]r"
      foreach iterm $iterms {
        $iterm disconnect
      }
      foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      set buffers [sram_chain $master $best $best_stages $x $y $tag $iterms]
      dict set chains $name [list $best $target $buffers $iterms $master $x $y]
      puts [format "SRAM clocks: %s at %.0f ps against %.0f ps, %d in series from %s instead, about %.0f ps" $name $arrival \
        $target $best_stages [$best getName] [expr { $best_arrival + $fixed + $best_stages * $buffer_delay }]]
    }
  }
}

# Read the tile's own clock latency, the rising max_clock_tree_path of its slow timing view
proc tile_clock_latency { } {
  foreach lib $::env(SLOW_LIB_FILES) {
    if { [file tail $lib] ne "$::env(TILE_MASTERS)_slow.lib" } {
      continue
    }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if { ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency] } {
      utl::error FLW 861 "no max_clock_tree_path rise in $lib"
    }
    return $latency
  }
  utl::error FLW 862 "no slow view of $::env(TILE_MASTERS) among the slow libraries"
}

# List the tree nets that a port drives through buffers only, with the arrival at their driver
proc tree_nets { root } {
  set nets {}
  set block [ord::get_db_block]
  set port [$block findBTerm $root]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 863 "no net on clock port $root"
  }
  set box [$port getBBox]
  lappend nets [list [$port getNet] 0.0 [$box xMin] [$box yMin]]
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    # Skip the buffers added for other tiles and SRAMs
    if { [string match tile_clkbuf_* [$inst getName]] || [string match sram_clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    if { [clock_root $net] ne $root } {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/Y"]
    if { [llength $pin] == 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend nets [list $net [pin_arrival $pin] $x $y]
  }
  return $nets
}

# Join each tile's clock pin to the tree through a buffer of its own beside the tile, on the tree net whose
# arrival, plus the buffer and the tile's own latency, comes nearest the mean arrival of the registers within
# 120 um of the tile. With the tiles on the tree, the tree builder put them and the clock gates on one tree
# and the plain registers on another behind delay buffers, and clocked gated and plain registers hundreds of
# picoseconds apart.
proc attach_tile_clocks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_delay 25.0
  set latency [tile_clock_latency]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves [clock_leaves]
  set index 0
  set joined {}
  foreach iterm [tile_clock_pins] {
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    if { ![info exists ::detached_clock_roots] || ![dict exists $::detached_clock_roots [pin_name $iterm]] } {
      utl::error FLW 864 "[pin_name $iterm] was not taken off a clock in this session"
    }
    set root [dict get $::detached_clock_roots [pin_name $iterm]]
    set tile [$iterm getInst]
    set box [$tile getBBox]
    set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set centre_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set sum 0.0
    set registers 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net leaf_root inst
      if { [string match ICG* [[$inst getMaster] getName]] || ($leaf_root ne "" && $leaf_root ne $root) } {
        continue
      }
      if { abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y) > 120 * $dbu } {
        continue
      }
      set sum [expr { $sum + [clock_arrival $inst] }]
      incr registers
    }
    if { $registers == 0 } {
      utl::error FLW 865 "no register of $root within 120 um of [$tile getName]"
    }
    set target [expr { $sum / $registers }]

    # The buffer stands just outside the tile's edge nearest its clock pin
    set x $pin_x
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set y [expr { [$box yMin] - 2 * $dbu }]
    } else {
      set y [expr { [$box yMax] + 1 * $dbu }]
    }

    set best ""
    foreach candidate [tree_nets $root] {
      lassign $candidate net arrival net_x net_y
      set distance [expr { double(abs($net_x - $x) + abs($net_y - $y)) / $dbu }]
      set cost [expr { abs($arrival + $buffer_delay + $latency - $target) + 0.5 * $distance }]
      if { $best eq "" || $cost < $best_cost } {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_distance $distance
      }
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)] tile_clkbuf_$index]
    set net [odb::dbNet_create $block tile_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    puts [format "Tile clocks: %s on tile_clkbuf_%d from %s, %.1f um away, arrival there %.0f ps, tile latency %.0f ps, registers around at %.0f ps" \
      [$tile getName] $index [$best getName] $best_distance $best_arrival $latency $target]
    lappend joined [list $buffer $iterm $target]
    incr index
  }
  if { $index == 0 } {
    utl::error FLW 866 "no tile clock pin was joined to the tree"
  }
  puts "Tile clocks: $index tiles on buffers of their own"

  # Pick each tile's net again with the delay measured from the net to the tile's clock pin
  estimate_parasitics -placement
  set candidates [tree_nets $root]
  foreach tile_join $joined {
    lassign $tile_join buffer iterm target
    repick_clock_net $buffer [get_pins [string map {\\ {}} [pin_name $iterm]]] $target $latency \
      $candidates 0.5 "Tile clocks: [[$iterm getInst] getName]"
  }
}
