# SRAM clock pins

# The tree builder would put the SRAMs on the macro tree with the hardened
# tiles, clocking them well before the registers around them. Take their clock
# pins off the clock before the tree is built, and hang each on the leaf net of
# the nearest register afterwards, so each SRAM is clocked with its neighbours.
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

# Leaf nets: clock nets driven by a tree buffer that reach register clock pins
proc register_leaves { } {
  set leaves {}
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match DFF* $master] && ![string match SDF* $master] } {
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
    lappend leaves [list $x $y $net [dict get $roots $name]]
  }
  return $leaves
}

proc attach_sram_clocks { } {
  set leaves [register_leaves]
  if { [llength $leaves] == 0 } {
    utl::error FLW 853 "no register leaf of the clock tree found"
  }
  set count 0
  foreach iterm [sram_clock_pins] {
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    if { ![info exists ::sram_clock_roots] || ![dict exists $::sram_clock_roots [pin_name $iterm]] } {
      utl::error FLW 855 "[pin_name $iterm] was not taken off a clock in this session"
    }
    set root [dict get $::sram_clock_roots [pin_name $iterm]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y net leaf_root
      if { $leaf_root ne $root } {
        continue
      }
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::error FLW 856 "no register leaf of $root for [pin_name $iterm]"
    }
    $iterm connect $best
    incr count
    set microns [expr { double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron] }]
    puts "SRAM clocks: [pin_name $iterm] on [$best getName], [format %.1f $microns] um away"
  }
  puts "SRAM clocks: $count clock pins hung on register leaves"
}
