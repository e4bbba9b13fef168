# Top after the clock tree

source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl
attach_sram_clocks
source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
