# Block abstract

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr { [env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final" }]
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 831 "write one corner a session, not $corner"
}

# Load the block
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr { $stage eq "6_final" }]
if { $routed } {
  set ::clock_tree_built 1
  log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints and propagate the clock
# The session runs with ABSTRACT_VIEW set, which leaves out the port drivers, because write_timing_model
# would add the clock driver's delay to every arc. On the routed block the clock is propagated through the
# extracted tree, so the view carries the block's clock latency for the top's tree.
read_sdc $::env(PROJECT_DIR)/constraints/$design.sdc
read_sdc $::env(PROJECT_DIR)/constraints/${design}_scan.sdc
if { $routed } {
  set_propagated_clock [all_clocks]
} else {
  log_cmd estimate_parasitics -placement
}

# Write the Liberty view and the LEF
set_clock_latency -source 0 [all_clocks]
log_cmd write_timing_model -scene $corner -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
puts "Abstract of $design from $stage at the $corner corner"
