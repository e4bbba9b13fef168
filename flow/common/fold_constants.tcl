# Fold constant inverters and buffers into tie cells

proc fold_constant_drivers { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_hi [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
  set tie_lo [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
  if { $tie_hi == "NULL" || $tie_lo == "NULL" } {
    utl::error FLW 860 "tie cells $::env(TIEHI_CELL_AND_PORT) / $::env(TIELO_CELL_AND_PORT) not found"
  }
  set folded 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![regexp {^(INV|BUF)x[0-9a-z]+_ASAP7} $master -> kind] } {
        continue
      }
      set in [$inst findITerm A]
      set out [$inst findITerm Y]
      if { $in == "NULL" || $out == "NULL" } {
        continue
      }
      set in_net [$in getNet]
      set out_net [$out getNet]
      if { $in_net == "NULL" || $out_net == "NULL" || [$out_net isDoNotTouch] } {
        continue
      }
      # Find the value of a tie cell on the input
      set value ""
      foreach term [$in_net getITerms] {
        if { ![$term isOutputSignal] } {
          continue
        }
        set driver [[$term getInst] getMaster]
        if { $driver == $tie_hi } {
          set value 1
        } elseif { $driver == $tie_lo } {
          set value 0
        }
      }
      if { $value == "" } {
        continue
      }
      if { $kind == "INV" } {
        set value [expr { 1 - $value }]
      }

      # Put a tie cell of the output's value in its place
      set name [$inst getName]
      set group [$inst getGroup]
      odb::dbInst_destroy $inst
      set tie [odb::dbInst_create $block [expr { $value ? $tie_hi : $tie_lo }] ${name}_tie]
      if { $group != "NULL" } {
        $group addInst $tie
      }
      [$tie findITerm [expr { $value ? [lindex $::env(TIEHI_CELL_AND_PORT) 1] : [lindex $::env(TIELO_CELL_AND_PORT) 1] }]] connect $out_net
      incr folded
      set changed 1
    }
  }
  puts "Constant folding: $folded inverters and buffers replaced by tie cells"
}

# Fold the constants before the tie fanout repair, which then gives each load its own tie cell. With the
# hierarchy kept in synthesis, an INVx1 fed by a TIELO drove 24 XNOR inputs at 320.6 ps of slew against the
# 320 ps limit (run 009), and the resizer leaves a net of constant value alone.
fold_constant_drivers
