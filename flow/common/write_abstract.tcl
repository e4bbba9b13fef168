# Block abstract

# Write the block's Liberty view for the one corner loaded in this session,
# and its LEF. The constraints are read with ABSTRACT_VIEW set, which leaves
# out the port drivers, because write_timing_model would add the clock
# driver's delay to every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr { [env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "3_place" }]
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 831 "write one corner a session, not $corner"
}

# Load the placed block
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(PROJECT_DIR)/constraints/$design.sdc
read_sdc $::env(PROJECT_DIR)/constraints/${design}_scan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
log_cmd estimate_parasitics -placement

# Write the views
set_clock_latency -source 0 [all_clocks]
log_cmd write_timing_model -scene $corner -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib
log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
puts "Abstract of $design from $stage at the $corner corner"
