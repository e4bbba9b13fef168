# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

# Place the cells first when all pins were placed by the floorplan, which makes ORFS skip this placement
proc place_without_pins { } {
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  if { $unplaced > 0 } {
    log_cmd global_placement -skip_io -density [place_density_with_lb_addon]
  }
}

proc scan_port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 811 "scan port $name is missing"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Order flops along serpentine rows of the given height
proc serpentine { flops row_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { int($y / $row_height) }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Group flops by the clock net at their clock pin, so a chain leaves a branch of the
# tree (a stage's clock gate) at most once. Shift paths between branches see
# the branches' skew, which hold repair has to cover, so they are kept few.
# Branches follow each other by the centre of their flops, in serpentine order.
proc order_by_branch { flops row_height } {
  set branches [dict create]
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set name [expr { $clock_net == "NULL" ? "" : [$clock_net getName] }]
    dict lappend branches $name $inst
  }
  set keyed {}
  dict for {name members} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $members]
    set row [expr { int($sum_y / $count / $row_height) }]
    set centre [expr { $sum_x / $count }]
    set along [expr { $row % 2 == 0 ? $centre : -$centre }]
    lappend keyed [list $row $along $name $members]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] {
    lassign $item row along name members
    puts "Scan stitching: branch [expr { $name eq "" ? "unclocked" : $name }] has [llength $members] flops"
    lappend ordered {*}[serpentine $members $row_height]
  }
  return $ordered
}

# Drive scan_out from the chain's last flop through a buffer
proc connect_scan_out { block index last_flop } {
  set port [$block findBTerm scan_out\[$index\]]
  if { $port == "NULL" } {
    utl::error FLW 812 "scan port scan_out\[$index\] is missing"
  }

  # Cut the RTL tie-off
  set old_net [$port getNet]
  if { $old_net != "NULL" } {
    $port disconnect
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }

  # Buffer the last flop
  set vt [lindex [split [[$last_flop getMaster] getName] _] end]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
  set net [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm A] connect [[$last_flop findITerm QN] getNet]
  [$buffer findITerm Y] connect $net
  $port connect $net
  lassign [$last_flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains { } {
  set block [ord::get_db_block]
  set max_flops [expr { [env_var_exists_and_non_empty SCAN_MAX_FLOPS] ? $::env(SCAN_MAX_FLOPS) : 600 }]
  set row_height [expr { 10 * [$block getDbUnitsPerMicron] }]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  set stitched 0

  foreach entry $::env(SCAN_CHAINS) {
    if { ![regexp {^(\w+):(\d+)-(\d+)$} $entry -> clock first last] } {
      utl::error FLW 813 "SCAN_CHAINS entry $entry is not clock:first-last"
    }

    # Collect the domain's scan flops
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [sta::sta_to_db_inst $register]
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend flops $inst
      }
    }
    set chains [expr { $last - $first + 1 }]
    set length [expr { int(ceil(double([llength $flops]) / $chains)) }]
    puts "Scan stitching: $clock has [llength $flops] scan flops in $chains chains of up to $length"
    if { [llength $flops] == 0 } {
      utl::error FLW 814 "clock $clock reaches no scan flop"
    }
    if { $length > $max_flops } {
      utl::error FLW 815 "$clock needs chains of $length flops, over the limit of $max_flops"
    }

    # Cut the serpentine into chains, one clock branch after another
    set ordered [order_by_branch $flops $row_height]
    set enable [scan_enable_net $block]
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set index [expr { $first + $chain }]
      set members [lrange $ordered [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
      if { [llength $members] == 0 } {
        utl::error FLW 816 "scan chain $index of $clock is empty"
      }
      set previous [scan_port_net $block scan_in\[$index\]]
      foreach inst $members {
        set si [$inst findITerm SI]
        if { [$si getNet] != "NULL" } {
          $si disconnect
        }
        $si connect $previous
        if { [[$inst findITerm SE] getNet] != $enable } {
          utl::error FLW 817 "[$inst getName] has SE off scan_en"
        }
        # Take the next scan input from QN, so the chain inverts at every stage
        set previous [[$inst findITerm QN] getNet]
        if { $previous == "NULL" } {
          set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
          [$inst findITerm QN] connect $previous
        }
        puts $report "$index $clock [$inst getName]"
      }
      connect_scan_out $block $index [lindex $members end]
      incr stitched [llength $members]
    }
  }
  close $report

  # Every scan flop must be on a chain
  set total 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr total
    }
  }
  puts "Scan stitching: $stitched of $total scan flops on chains"
  if { $stitched != $total } {
    utl::error FLW 818 "[expr { $total - $stitched }] scan flops are on no chain"
  }
}

# Stitch the scan flops into chains by location, after global placement without pins
place_without_pins
stitch_scan_chains
