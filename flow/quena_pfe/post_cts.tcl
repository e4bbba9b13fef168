# Top after the clock tree

source $::env(PROJECT_DIR)/flow/common/scan_enable_tree.tcl
rebuild_scan_enable_tree
source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl
attach_tile_clocks
attach_sram_clocks
source $::env(PROJECT_DIR)/flow/common/repair_limit.tcl
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
