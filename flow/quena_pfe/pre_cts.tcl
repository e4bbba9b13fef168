# Top before the clock tree

source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl
detach_sram_clocks
