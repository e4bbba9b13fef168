# Top after the clock tree

source $::env(PROJECT_DIR)/flow/common/scan_enable_tree.tcl
rebuild_scan_enable_tree

# Build the gated branches again and balance the register groups, then hang the tiles and SRAMs on the tree
source $::env(PROJECT_DIR)/flow/common/clock_branches.tcl
rebuild_gated_branches core_clk
balance_register_groups core_clk
attach_tile_clocks
attach_sram_clocks
protect_clock_buffers

# Order the scan chains by the tree's leaves
source $::env(PROJECT_DIR)/flow/common/scan_reorder.tcl
reorder_scan_chains

# The scan enable tree's buffers stand at their groups' centres, and its wires between levels took up to
# 420 ps with 1.26 ns of slew at global route (run 010), which timing repair of the worst endpoints did not
# reach. Repair slew, capacitance and fanout on every signal net before timing repair, and break every wire
# longer than 100 um: at placement parasitics the same wires stayed under the slew limit, so the stock repair
# alone buffered only 24 nets (run 012).
estimate_parasitics -placement
log_cmd repair_design -verbose -max_wire_length 100
source $::env(PROJECT_DIR)/flow/common/repair_limit.tcl

# Repair only the worst endpoints here, on placement estimates. The repair at global route covers them all.
set ::env(TNS_END_PERCENT) $::env(CTS_TNS_END_PERCENT)
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl

# Take the tree stage's new cells off the tile rows, and legalize again
source $::env(PROJECT_DIR)/flow/quena_pfe/clear_tile_rows.tcl
if { [clear_tile_rows] > 0 } {
  set result [catch { detailed_placement } message]
  if { $result != 0 } {
    utl::error FLW 872 "detailed placement after clearing the tile rows failed: $message"
  }
  check_placement -verbose
  global_connect
}

# Write 4_cts.sdc without its reference pins, since the global-route stage reads the project's constraints
# again on its route (flow/quena_pfe/pre_grt.tcl)
source $::env(PROJECT_DIR)/flow/common/strip_reference.tcl
strip_reference_on_write 4_cts.sdc
