# Register cloning after global placement

proc clone_is_repeater { inst } {
  return [regexp {^(INV|BUF)x[0-9a-z]+_ASAP7} [[$inst getMaster] getName]]
}

proc clone_is_inverter { inst } {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

proc clone_output { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return "NULL"
}

# Walk the repeater tree under a net, collecting leaves as {iterm parity} and repeaters
proc clone_walk { net parity leaves_name repeaters_name } {
  upvar 1 $leaves_name leaves
  upvar 1 $repeaters_name repeaters
  if { [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    if { [clone_is_repeater $inst] && ![$inst isDoNotTouch] } {
      set output [clone_output $inst]
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        return 0
      }
      lappend repeaters $inst
      if { ![clone_walk [$output getNet] [expr { $parity ^ [clone_is_inverter $inst] }] leaves repeaters] } {
        return 0
      }
    } else {
      lappend leaves [list $term $parity]
    }
  }
  return 1
}

proc clone_position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { int($x) }] [expr { int($y) }]]
}

# Split loads {iterm parity x y} at the median until no group holds more than max
proc clone_split { loads max } {
  if { [llength $loads] <= $max } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 2]
    lappend ys [lindex $load 3]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 2 : 3 }] $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clone_split [lrange $sorted 0 [expr { $half - 1 }]] $max] \
    [clone_split [lrange $sorted $half end] $max]]
}

proc clone_centre { loads } {
  set sx 0
  set sy 0
  foreach load $loads {
    incr sx [lindex $load 2]
    incr sy [lindex $load 3]
  }
  return [list [expr { $sx / [llength $loads] }] [expr { $sy / [llength $loads] }]]
}

proc clone_place { inst group x y } {
  if { $group != "NULL" } {
    $group addInst $inst
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clone_registers { pattern max inverter } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inverter_master [$db findMaster $inverter]
  if { $inverter_master == "NULL" } {
    utl::error FLW 880 "no inverter $inverter for register cloning"
  }
  set cloned 0
  set copies 0
  set removed 0
  set left {}
  set registers {}
  foreach inst [$block getInsts] {
    if { [regexp {^(SDFH|DFFH|DFFL)} [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]] } {
      lappend registers $inst
    }
  }
  foreach inst $registers {
    set name [$inst getName]
    set output [clone_output $inst]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set net [$output getNet]
    set leaves {}
    set repeaters {}
    set whole [clone_walk $net 0 leaves repeaters]
    set scan {}
    set loads {}
    foreach leaf $leaves {
      lassign $leaf term parity
      if { [[$term getMTerm] getName] eq "SI" } {
        lappend scan $leaf
      } else {
        lappend loads [concat $leaf [clone_position $term]]
      }
    }
    if { [llength $loads] <= $max } {
      continue
    }
    if { !$whole } {
      lappend left "$name ([llength $loads] loads, a port or a fixed net in its tree)"
      continue
    }

    # Take the repeater tree away
    foreach leaf $leaves {
      [lindex $leaf 0] disconnect
    }
    foreach repeater $repeaters {
      set repeater_net [[clone_output $repeater] getNet]
      odb::dbInst_destroy $repeater
      if { $repeater_net != "NULL" && [llength [$repeater_net getITerms]] == 0 } {
        odb::dbNet_destroy $repeater_net
      }
      incr removed
    }

    # Rebuild it, one register and at most one inverter a group. A copy takes every input net of the register
    # (data, clock, scan enable and scan input), so it holds the same value in every mode and needs no place
    # in a scan chain. Scan inputs that the register fed stay with the register.
    set groups [clone_split $loads $max]
    set index 0
    foreach group $groups {
      if { $index == 0 } {
        set driver $inst
        set driver_net $net
        set group [concat $group [lmap leaf $scan { concat $leaf [clone_position [lindex $leaf 0]] }]]
        set suffix ""
      } else {
        set suffix "_clone$index"
        lassign [clone_centre $group] x y
        set driver [odb::dbInst_create $block [$inst getMaster] "$name$suffix"]
        foreach term [$inst getITerms] {
          set input_net [$term getNet]
          if { $input_net != "NULL" && ![$term isOutputSignal] && [[$term getMTerm] getSigType] ni {POWER GROUND} } {
            [$driver findITerm [[$term getMTerm] getName]] connect $input_net
          }
        }
        clone_place $driver [$inst getGroup] $x $y
        set driver_net [odb::dbNet_create $block "[$net getName]$suffix"]
        [clone_output $driver] connect $driver_net
        incr copies
      }
      # Feed the inverted loads from a new inverter, since ASAP7's scan flop has only an inverted output
      set inverted {}
      foreach load $group {
        if { [lindex $load 1] } {
          lappend inverted $load
        } else {
          [lindex $load 0] connect $driver_net
        }
      }
      if { [llength $inverted] > 0 } {
        lassign [clone_centre $inverted] x y
        set gate [odb::dbInst_create $block $inverter_master "${name}${suffix}_inv"]
        clone_place $gate [$inst getGroup] $x $y
        [$gate findITerm A] connect $driver_net
        set inverted_net [odb::dbNet_create $block "[$net getName]${suffix}_inv"]
        [$gate findITerm Y] connect $inverted_net
        foreach load $inverted {
          [lindex $load 0] connect $inverted_net
        }
      }
      incr index
    }
    incr cloned
  }
  puts "Register cloning: $cloned registers over $max loads, $copies copies added, $removed repeaters taken away"
  foreach entry $left {
    puts "  left as it is: $entry"
  }
}

# Clone the registers over CLONE_MAX_LOADS loads. A register whose tree reaches a port or a fixed net is only listed.
clone_registers $::env(CLONE_PATTERN) $::env(CLONE_MAX_LOADS) $::env(CLONE_INVERTER)
