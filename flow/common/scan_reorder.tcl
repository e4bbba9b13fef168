# Scan chain order by clock leaf

proc reorder_scan_chains { } {
  set block [ord::get_db_block]
  set report_path $::env(REPORTS_DIR)/scan_chains.txt
  if { ![file exists $report_path] } {
    utl::error FLW 819 "no scan chain report $report_path to reorder"
  }

  # Read the chains in their order
  set chains [dict create]
  set handle [open $report_path r]
  while { [gets $handle line] >= 0 } {
    if { ![regexp {^(\d+) (\S+) (\S+)$} $line -> index clock name] } {
      utl::error FLW 820 "unreadable scan chain report line: $line"
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 821 "scan chain $index names $name, which the design lacks"
    }
    dict lappend chains $index [list $clock $inst]
  }
  close $handle

  set before 0
  set after 0
  set moved 0
  set freed {}
  set report [open $report_path w]
  dict for {index members} $chains {
    set clock [lindex $members 0 0]
    set insts [lmap member $members { lindex $member 1 }]
    set first [lindex $insts 0]
    set last [lindex $insts end]
    incr before [leaf_changes $insts]

    # Group the flops between the ends by the net at their clock pin, and keep the ends beside their ports.
    # Chains stitched by place before the tree existed hung neighbours on different leaves, and the
    # global-route stage's hold repair stayed at a scan input whose flop was clocked 88 ps after its
    # neighbour (run 026).
    set groups [dict create]
    foreach inst [lrange $insts 1 end-1] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Visit the nearest group next, and its flops nearest first
    lassign [$first getLocation] x y
    set order [list $first]
    while { [dict size $groups] } {
      set best ""
      dict for {name group} $groups {
        foreach inst $group {
          lassign [$inst getLocation] inst_x inst_y
          set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
          if { $best eq "" || $distance < $best_distance } {
            set best $name
            set best_distance $distance
          }
        }
      }
      set group [dict get $groups $best]
      dict unset groups $best
      while { [llength $group] } {
        set nearest 0
        set nearest_distance ""
        set position 0
        foreach inst $group {
          lassign [$inst getLocation] inst_x inst_y
          set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
          if { $nearest_distance eq "" || $distance < $nearest_distance } {
            set nearest $position
            set nearest_distance $distance
          }
          incr position
        }
        set inst [lindex $group $nearest]
        set group [lreplace $group $nearest $nearest]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
    if { [llength $insts] > 1 } {
      lappend order $last
    }
    incr after [leaf_changes $order]

    # Hang each flop's scan input on its new neighbour's output
    set previous ""
    foreach inst $order {
      if { $previous ne "" } {
        set source [[$previous findITerm QN] getNet]
        if { $source == "NULL" } {
          set source [odb::dbNet_create $block [$previous getName]_scan_qn]
          [$previous findITerm QN] connect $source
        }
        set input [$inst findITerm SI]
        set old [$input getNet]
        if { $old != $source } {
          if { $old != "NULL" } {
            $input disconnect
            lappend freed $old
          }
          $input connect $source
          incr moved
        }
      }
      puts $report "$index $clock [$inst getName]"
      set previous $inst
    }
  }
  close $report

  # Take out the repeaters left driving nothing
  set removed 0
  while { [llength $freed] } {
    set freed [lassign $freed net]
    if { [llength [$net getBTerms]] || [llength [$net getITerms]] != 1 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if { $input_net != "NULL" } {
      lappend freed $input_net
    }
  }
  puts "Scan reorder: [dict size $chains] chains, $moved scan inputs moved, $removed idle repeaters removed,\
    clock leaf changes along the chains $before -> $after"
}

# Count the neighbours on a chain that hang on different clock nets
proc leaf_changes { insts } {
  set changes 0
  set previous ""
  foreach inst $insts {
    set net [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $net ne $previous } {
      incr changes
    }
    set previous $net
  }
  return $changes
}
