# Top before the clock tree

source $::env(PROJECT_DIR)/flow/common/macro_clocks.tcl
detach_sram_clocks
detach_tile_clocks

# Estimate clock wires with M5's 19 ohm/um instead of the platform's 51, which
# overstated the long top-level clock wires; with it, hold at the SRAM inputs
# went from -318 to -195 ps before repair.
set_wire_rc -clock -layer M5
