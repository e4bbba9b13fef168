# Force tile flow settings

export DESIGN_NAME = pfe_tile
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES := $(shell python3 $(PROJECT_DIR)/flow/common/sources.py pfe_tile $(SOURCE_ROOT))
$(if $(VERILOG_FILES),,$(error no sources for pfe_tile))
export SDC_FILE = $(WORK_HOME)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Synthesis
# Map at the slow corner with LVT flops and clock buffers, RVT and SLVT for the logic, and no adder cells:
# the stock full-adder map and RVT first left 8x8 multipliers short of a shorter period than this one.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/synth_canonicalize.tcl
# The basis-function table is a 128x213 ROM, which maps to logic and has no stored bits.
export SYNTH_MEMORY_MAX_BITS = 32768

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The typical corner serves only the abstract, for sign-off's power and drop at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
# The outline holds the placed scan netlist of the frozen RTL at 58% (1,820 sites by 364 rows) and is fixed,
# because the top places the tile by it.
export DIE_AREA = 0 0 100.44 100.44
export CORE_AREA = 1.08 1.08 99.36 99.36
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pfe_tile/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pfe_tile/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pfe_tile/pdn_trim.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0-11
export SCAN_MAX_FLOPS = 600

# Placement
# After global placement the pipeline-enable and interpolation registers that reach more than 56 gate inputs,
# directly or through repeaters, are cloned by the position of their loads: in run 009 buffer trees carried a
# segment register copy to 98 inputs against the limit of 64. Cells that placement and repair add get their
# supplies at once, so each stage's database is complete.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pfe_tile/post_global_place.tcl
export CLONE_PATTERN = ^u_control/.*(in_ready|stage_enable|input_enable|slot_enable)|^(u_interp/|u_table/|u_slots/.*select)
export CLONE_MAX_LOADS = 56
export CLONE_INVERTER = INVx2_ASAP7_75t_R
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export PLACE_DENSITY = 0.68
# Repair keeps every slew 10% under its limit in the flow's own estimate: sign-off's extraction read the tile's
# scan enable leaves up to 2.1% above the flow's (326.7 ps against 320 ps, run 011).
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100

# Clock tree
# The stock repair after the tree would still time the ports from an ideal clock: the project's hook reads the
# constraints again once the tree exists and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export PROJECT_SDC = $(WORK_HOME)/flow.sdc
# Flat timing at the top reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 15
# Sign-off's extraction read the input paths 10 ps worse than the flow's with a 5 ps margin.
export SETUP_SLACK_MARGIN = 20
