# Quena-PFE top flow settings

export DESIGN_NAME = quena_pfe
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES := $(shell python3 $(PROJECT_DIR)/flow/common/sources.py quena_pfe $(SOURCE_ROOT))
$(if $(VERILOG_FILES),,$(error no sources for quena_pfe))
export SDC_FILE = $(WORK_HOME)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# Macros and the hardened tile
# The tile is a black box in synthesis, and its Liberty stays out of LIB_FILES, so a new abstract does not redo synthesis.
TILE_RESULTS = $(PROJECT_DIR)/build/pfe_tile/results/asap7/pfe_tile/base
export SYNTH_BLACKBOXES = pfe_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(TILE_RESULTS)/pfe_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
# Map at the slow corner with LVT flops and clock buffers, RVT and SLVT for the logic, and no adder cells.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/synth_canonicalize.tcl

# Timing corners, with the macros' typical views and the tile's own view at each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_RESULTS)/pfe_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_RESULTS)/pfe_tile_fast.lib

# Floorplan
# The outline follows from the tile: four tile columns at a 103.68 um pitch, with the west lane region and the
# east owner-bank region beside them, and two tile rows and the band high (978 rows, band channels of 11.94 um).
# Rows stop 1.08 um short of every macro, which is the macros' keep-out.
export DIE_AREA = 0 0 528.39 266.22
export CORE_AREA = 1.08 1.08 527.31 265.14
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/quena_pfe/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/quena_pfe/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan
# The reset synchronizers' four stages and the crossing synchronizers stay plain flops.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_EXCLUDE = u_core_reset/* u_ring_reset/* */u_request_sync/* */u_acknowledge_sync/* */u_core_ready_sync/*
export SCAN_CHAINS = core_clk:96-122 ring_clk:123-123
export SCAN_MAX_FLOPS = 600

# Stage checks
# The asynchronous resets are bounded by set_max_delay alone, without an input delay.
export ASYNC_INPUTS = core_rst_n ring_rst_n

# Placement
# Cells that placement and repair add get their supplies at once, so each stage's database is complete.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export PLACE_DENSITY = 0.65
export TNS_END_PERCENT = 100

# Clock tree
# The SRAMs leave the clock before the tree and join the register tree after it. The tiles stay on the
# tree, which allows for the clock latency inside each tile that the routed tile's view gives.
export SRAM_MASTERS = fakeram7_256x34 fakeregfile_128x64
# Only about 980 registers are clocked without a gate, spread over the die; smaller clusters keep each
# leaf short (with the defaults a leaf carried 440 fF and took 300 ps).
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 10
export CTS_BUF_DISTANCE = 60
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/quena_pfe/pre_cts.tcl
# The stock repair after the tree would still time the ports from an ideal clock: the project's hook reads the
# constraints again once the tree exists and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/quena_pfe/post_cts.tcl
export PROJECT_SDC = $(WORK_HOME)/flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15

# GDS
# The tile's own GDS joins the top's. The SRAM models have no layout in the kit.
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/quena_pfe/pre_final_report.tcl
