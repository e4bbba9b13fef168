# SRAM clock pins

# The tree builder would put the SRAMs on the macro tree with the hardened
# tiles, clocking them well before the registers around them. Take their clock
# pins off the clock before the tree is built, and clock each through a
# buffer on a nearby register leaf afterwards, so each SRAM is clocked with its neighbours.
proc sram_clock_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $::env(SRAM_MASTERS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0 } {
        lappend pins $iterm
      }
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 851 "no SRAM clock pin found among $::env(SRAM_MASTERS)"
  }
  return $pins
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

proc detach_sram_clocks { } {
  set count 0
  foreach iterm [sram_clock_pins] {
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 852 "[pin_name $iterm] has no clock"
    }
    set root [clock_root [$iterm getNet]]
    if { $root eq "" } {
      utl::error FLW 854 "the clock of [pin_name $iterm] comes from no port through buffers"
    }
    dict set ::sram_clock_roots [pin_name $iterm] $root
    $iterm disconnect
    incr count
  }
  puts "SRAM clocks: $count clock pins taken off the tree"
}

# Leaf nets: clock nets driven by a tree buffer that reach the clock pins of
# registers or clock gates, each with one sink's clock pin and location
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

proc clock_arrival { inst } {
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
  if { [llength $pin] == 0 } {
    utl::error FLW 857 "no timing pin for [$inst getName]/CLK"
  }
  return [get_property $pin arrival_max_rise]
}

# Give each SRAM a clock buffer of its own beside its clock pins, on the leaf
# whose arrival, plus the buffer's delay, comes nearest the mean arrival of the
# registers around the SRAM, with at most two such buffers a leaf. Joining the
# pins to the nearest register leaf stretched one leaf over every SRAM around
# it and clocked the owner banks' SRAMs 350 to 750 ps after their registers,
# which are all behind clock gates.
proc attach_sram_clocks { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_delay 25.0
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
    if { ![info exists ::sram_clock_roots] || ![dict exists $::sram_clock_roots [pin_name $iterm]] } {
      utl::error FLW 855 "[pin_name $iterm] was not taken off a clock in this session"
    }
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }

  set count 0
  set index 0
  set taken [dict create]
  dict for {name iterms} $pins_of {
    set root [dict get $::sram_clock_roots [pin_name [lindex $iterms 0]]]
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
    set target [expr { $registers > 0 ? $sum / $registers : "" }]

    # Pick the leaf of the same clock within 80 um that comes nearest the aim
    set best ""
    set best_cost 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net leaf_root inst
      if { $leaf_root ne $root } {
        continue
      }
      if { [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2 } {
        continue
      }
      set distance [expr { double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu }]
      if { $distance > 80 } {
        continue
      }
      set cost $distance
      if { $target ne "" } {
        set cost [expr { abs([clock_arrival $inst] + $buffer_delay - $target) + 2.0 * $distance }]
      }
      if { $best eq "" || $cost < $best_cost } {
        set best $net
        set best_cost $cost
        set best_arrival [clock_arrival $inst]
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 856 "no clock leaf of $root within 80 um of $name"
    }

    # Copy the leaf's buffer beside the SRAM, on the leaf
    dict incr taken [$best getName]
    set leaf_buffer [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
      incr count
    }
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clocks: %s on sram_clkbuf_%d from %s, %.1f um away, leaf at %.0f ps, registers around at %s ps" \
      $name $index [$best getName] $best_distance $best_arrival [expr { $target eq "" ? "none" : [format %.0f $target] }]]
    incr index
  }
  puts "SRAM clocks: $count clock pins on $index buffers of their own"
}
