# Flow stage checks

source $::env(SCRIPTS_DIR)/util.tcl

set stage $::env(CHECK_STAGE)
set design $::env(DESIGN_NAME)
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "CHECK FAIL: $message"
}

# Load the stage
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "Checking $design at $stage"

# Read the committed constraints and count every object that matches nothing
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn { id message } {
  global unmatched
  if { [string match "*not found*" $message] } {
    lappend unmatched "STA-$id $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
set constraints [expr { [env_var_exists_and_non_empty CONSTRAINTS_DIR] ? $::env(CONSTRAINTS_DIR) : "$::env(PROJECT_DIR)/constraints" }]
foreach sdc [list $constraints/$design.sdc $constraints/${design}_scan.sdc] {
  puts "Reading $sdc"
  read_sdc $sdc
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_unchecked ::sta::sta_warn
foreach message $unmatched {
  fail "constraint matches nothing: $message"
}

# Check the timing setup
# Inputs in ASYNC_INPUTS are bounded by set_max_delay alone and need no input delay, and an endpoint that only
# they reach has no clocked arrival: check_setup counts it unconstrained, though the bound constrains it.
puts "check_setup:"
set async_inputs [env_var_or_empty ASYNC_INPUTS]
set async_endpoints [dict create]
foreach name $async_inputs {
  set port [get_ports -quiet $name]
  if { [llength $port] == 0 } {
    fail "ASYNC_INPUTS names $name, which is no port"
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set async_endpoints [get_full_name $pin] 1
  }
}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  set kind [lindex $error 0]
  set excused 0
  foreach object [lrange $error 1 end] {
    if { [string match "*input ports missing set_input_delay*" $kind] && $object in $async_inputs } {
      continue
    }
    if { [string match "*unconstrained endpoints*" $kind] && [dict exists $async_endpoints $object] } {
      incr excused
      continue
    }
    lappend objects $object
  }
  if { $excused } {
    puts "check_setup: $excused endpoints reached only by the bounded inputs $async_inputs"
  }
  if { [llength $objects] } {
    fail "check_setup: [lindex $error 0] [lrange $objects 0 9]"
  }
}

# Check the macros
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [[ord::get_db] getTech]
set manufacturing [expr { [$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1 }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail "macro $name is turned ([$inst getOrient])"
  }
  lassign [$inst getOrigin] x y
  if { $x % $manufacturing || $y % $manufacturing } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Check the supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected } {
  fail "$unconnected supply pins are on no net"
}
# Judge the grid with its fixed cells only until the cells are legalized, since a cell off its row misses its rails.
# The database is not written back.
if { $stage == "3_3_place_gp" } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus NONE
    }
  }
}
foreach net {VDD VSS} {
  if { [$block findNet $net] == "NULL" } {
    fail "supply net $net is missing"
    continue
  }
  if { [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/${stage}_$net.rpt } result] || $result == 0 } {
    fail "supply net $net is not connected through the grid: $result"
  }
}

# Check legality once the cells are legalized
if { $stage != "3_3_place_gp" } {
  if { [catch { check_placement -verbose } result] } {
    fail "check_placement: $result"
  }
}

if { [llength $failures] } {
  puts "FLOW CHECK FAIL: [llength $failures] problems at $stage"
  exit 1
}
puts "FLOW CHECK PASS: $stage"
