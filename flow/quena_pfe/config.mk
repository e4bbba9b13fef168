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
# The typical corner serves only the top's own abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_RESULTS)/pfe_tile_typical.lib

# Floorplan
# The outline follows from the 100.44 um tile: four tile columns at a 104.976 um pitch, with the west lane region and the
# east owner-bank region beside them, and two tile rows, the band and a north and a south strip of 11.88 um
# high (1076 rows, band channels of 11.94 um). Rows stop 1.08 um short of every macro, the macros' keep-out.
export DIE_AREA = 0 0 533.79 292.68
export CORE_AREA = 1.08 1.08 532.71 291.60
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/quena_pfe/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/quena_pfe/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan
# The reset synchronizers' four stages and the crossing synchronizers stay plain flops. The ports of the
# top's own chains move beside their end flops once the chains are stitched.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/quena_pfe/scan_ports.tcl
export SCAN_EXCLUDE = u_core_reset/* u_ring_reset/* */u_request_sync/* */u_acknowledge_sync/* */u_core_ready_sync/*
export SCAN_CHAINS = core_clk:96-130 ring_clk:131-131
export SCAN_MAX_FLOPS = 600

# Stage checks
# The asynchronous resets are bounded by set_max_delay alone, without an input delay.
export ASYNC_INPUTS = core_rst_n ring_rst_n

# Placement
# After global placement the quasi-static box lengths and coefficient writes are cut at repeaters in the
# strips, and the port registers and the core reset synchronizer are moved, before repair and legalization.
# Cells that placement and repair add get their supplies at once, so each stage's database is complete.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/quena_pfe/post_global_place.tcl
# Nets of more than 32 loads get a tree by position before placement's design repair, which buffered the
# 128-bit selects of the export, the owner banks and the scatter as chains of up to 14 buffers, and the
# dispatch heads' bank numbers through six (run 026). From 33 loads instead of 65, the tree stage read
# 1,141 failing endpoints and -75.3 ns against 1,284 and -84.3 ns (run 026, tM against tL2).
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/fanout_trees.tcl
export FANOUT_TREE_MIN_PINS = 32
export FANOUT_TREE_LEAF_PINS = 12
export FANOUT_TREE_BUFFER = BUFx12f_ASAP7_75t_L
export FANOUT_TREE_LEAF_BUFFER = BUFx6f_ASAP7_75t_L
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/quena_pfe/post_resize.tcl
# The top's cells fill about a fifth of the core left beside the macros, but at 0.65 they packed the band's
# west and middle, whose own wiring then overflowed global routing (run 010: 12,100 edges over capacity in the
# band after five congestion iterations, with the strips empty), so they are spread to 0.45.
export PLACE_DENSITY = 0.45
# Timing-driven placement only estimates its buffers: kept, they join no fence, and the placer put owner-bank
# buffers up to 130 um west of the east region (run 022).
export GPL_KEEP_OVERFLOW = 0

# Clock tree
# The tree builder builds the trunk to the 131 clock gates and the tree of the 1,031 ungated registers,
# which are spread over the die: clusters of at most 10 within 20 um keep each leaf short (with the
# defaults a leaf carried 440 fF and took 300 ps).
export CTS_CLUSTER_DIAMETER = 20
export CTS_CLUSTER_SIZE = 10
export CTS_BUF_DISTANCE = 60
# The SRAMs and the tiles leave the clock before the tree and join it after, each through a buffer of its
# own, at the arrival that matches the registers around them; a tile counts its own latency from its view.
export SRAM_MASTERS = fakeram7_256x34 fakeregfile_128x64
# The owner banks' register files are clocked 40 ps before the registers around them. Their write data comes
# straight from the sum registers and needs 50 ps of hold at every corner, which took about 2,600 hold buffers
# beside the owner banks, where global routing overflowed after the tree (run 028's tZ4). At the tree stage the
# write data had 293.6 ps of setup slack, the write address 87.9 ps, the read address 77.9 ps and the read data
# into the sum registers 11.3 ps, which the lead raises.
export SRAM_CLOCK_LEAD = fakeregfile_128x64 40
export TILE_MASTERS = pfe_tile
export TILE_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/quena_pfe/pre_cts.tcl
# Each clock gate's branch is built again after the tree, cut four ways at a time down to leaves of at most
# 12 registers, with a BUFx12f at the centre of each group. A gate whose registers reach over more than
# 60 um, the tree's buffer distance, is copied once for each 60 um part, and each copy stands at its part's
# centre: a dispatch gate's registers spread 314 um along the band (run 023).
export CLOCK_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_BRANCH_LEAF_PINS = 12
export CLOCK_GATE_SPAN = 60
# The scan enable tree ends in groups of at most 24 pins (17 at this size), whose slew stays under the
# 320 ps limit before repair (261 ps, run 017); groups of up to 72 pins reached 674 ps.
export SCAN_TREE_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_TREE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_TREE_LEAF_PINS = 24
# The stock repair after the tree would still time the ports from an ideal clock: the project's hook reads the
# constraints again once the tree exists and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/quena_pfe/post_cts.tcl
export PROJECT_SDC = $(WORK_HOME)/flow.sdc
# Repair at global route covers every failing endpoint; TNS_END_PERCENT was 5 while the scan enable, bounded
# by one core period, made about 16,500 endpoints fail (run 010). The repair after the tree, on placement
# estimates, works on the worst 5%: over all 2,540 failing endpoints it had not finished setup after 17
# minutes (run 017), held at the lane queues' clock-gate enables, which sizing cannot mend.
export TNS_END_PERCENT = 100
export CTS_TNS_END_PERCENT = 5
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15
export REPAIR_TIMING_MAX_ITERATIONS = 200

# Global and detailed route
# Global routing gives up after ten congestion iterations and keeps its overflow, which then stands in the run
# record and in the detailed router's violations, so the top still reaches GDS while the band overflows.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/quena_pfe/pre_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Route the critical nets with each layer's resistance in mind, so long ones climb to the thick layers.
# Without it the route put them on M2 and M3, whose resistance is two to four times M6's and M7's, and the worst
# path read -603.2 ps after the tree against -262.7 ps with it, on the same overflow (run 031).
export ENABLE_RESISTANCE_AWARE = 1
# Repair design and timing again on global-route parasitics, over every failing endpoint: the repair after the
# tree works on placement estimates, and a scatter path lost about 700 ps between placement and global route
# that the stage left unrepaired (run 014). The incremental routes of this stage get the first route's
# congestion limits from the global-route hook (run 024).
export SKIP_INCREMENTAL_REPAIR = 0
# The stage repairs setup only, so hold is repaired after the tree alone. Its hold repair on the route,
# GLOBAL_ROUTE_HOLD_REPAIR=1, took one endpoint an iteration and did not converge (runs 031 and 032).
export GLOBAL_ROUTE_HOLD_REPAIR ?= 0
# Antenna repair is skipped: the kit has no antenna rules (it found 0 violations), and with overflow left
# it took the routes away from the parasitics estimate that follows (EST-0005, run 010).
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The detailed router runs its stock 64 iterations, so a routable band converges to no violation. With the
# band overflowed each iteration took about 26 minutes on 13 threads (run 010), and run 013 stopped it after one.

# GDS
# The tile's own GDS joins the top's. The SRAM models have no layout in the kit.
export ADDITIONAL_GDS = $(TILE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/quena_pfe/pre_final_report.tcl
