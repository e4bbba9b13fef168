# Timing repair after the clock tree

if { ![env_var_exists_and_non_empty PROJECT_SDC] } {
  utl::error FLW 841 "PROJECT_SDC names no constraints file"
}

# Read the constraints again, so the port budgets count from the registers' real mean clock arrival.
# SKIP_CTS_REPAIR_TIMING keeps the stock repair, which would use the ideal budgets, from running first.
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
set result [catch { detailed_placement } message]
if { $result != 0 } {
  utl::error FLW 842 "detailed placement after repair failed: $message"
}
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
