# Quena-PFE build

PROJECT_DIR := $(CURDIR)
BUILD := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

# Sources come from the checkout, or from a snapshot folder given as SOURCE_ROOT
SOURCE_ROOT ?=

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on make's command line.
# DFFHQx4 has no scan twin, and without it Yosys maps every flop to DFFHQN, which SDFH replaces.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	PROJECT_DIR=$(PROJECT_DIR) \
	NUM_CORES=$(NUM_CORES) \
	SOURCE_ROOT=$(SOURCE_ROOT) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

results = $(BUILD)/$(1)/results/asap7/$(1)/base

.PHONY: all tile-synth tile-floorplan tile-gpl tile-place tile-abstract \
	tile-final top-synth top-floorplan top-gpl top-place top-final top-abstract views view-files \
	clean clean-tile clean-top

all: tile-place top-place

# Flow constraints: the mode's SDC, then the scan ports
$(BUILD)/%/flow.sdc: constraints/%.sdc constraints/%_scan.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

# Force tile
tile-synth: $(BUILD)/pfe_tile/flow.sdc
	$(call orfs,pfe_tile) synth

# Bring constraint edits to the floorplan without a new synthesis, which reads only the clock period
%-constraints: $(BUILD)/%/flow.sdc
	cp $< $(call results,$*)/1_2_yosys.sdc
	touch $(call results,$*)/clock_period.txt $(call results,$*)/1_1_yosys_canonicalize.rtlil \
		$(call results,$*)/1_2_yosys.v $(call results,$*)/1_2_yosys.sdc

tile-floorplan: tile-synth
	$(call orfs,pfe_tile) floorplan

# CI runs this target: it stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply.
tile-gpl: tile-floorplan
	$(call orfs,pfe_tile) $(call results,pfe_tile)/3_3_place_gp.odb
	$(call orfs,pfe_tile) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_flow.tcl \
		RUN_LOG_NAME_STEM=check_gpl CHECK_STAGE=3_3_place_gp

tile-place: tile-gpl
	$(call orfs,pfe_tile) place
	$(call orfs,pfe_tile) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_flow.tcl \
		RUN_LOG_NAME_STEM=check_place CHECK_STAGE=3_place
	$(PYTHON) scripts/check_floorplan.py pfe_tile

# Clock tree, routing, fill and GDS
tile-final: tile-place
	$(call orfs,pfe_tile) finish

# Write the abstract one corner a session, since a session with both gives the fast view the slow clock-to-output.
# Each view is written again only when the routed block is newer: the top's stages depend on the tile's views,
# and rewriting them unchanged made make rebuild the top from its synthesis (run 011).
CORNER_VIEWS := slow fast typical
views_of = $(foreach corner,$(CORNER_VIEWS),$(call results,$(1))/$(1)_$(corner).lib)

$(call results,pfe_tile)/pfe_tile_%.lib: $(call results,pfe_tile)/6_final.odb
	$(call orfs,pfe_tile) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* ABSTRACT_VIEW=1

tile-abstract: tile-final
	$(MAKE) --no-print-directory $(call views_of,pfe_tile)

# Top level, with the tile as a black box in synthesis and as its abstract from the floorplan on
top-synth: $(BUILD)/quena_pfe/flow.sdc
	$(call orfs,quena_pfe) $(call results,quena_pfe)/1_2_yosys.v

top-floorplan: top-synth tile-abstract
	$(call orfs,quena_pfe) floorplan

top-gpl: top-floorplan
	$(call orfs,quena_pfe) $(call results,quena_pfe)/3_3_place_gp.odb
	$(call orfs,quena_pfe) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_flow.tcl \
		RUN_LOG_NAME_STEM=check_gpl CHECK_STAGE=3_3_place_gp

top-place: top-gpl
	$(call orfs,quena_pfe) place
	$(call orfs,quena_pfe) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/check_flow.tcl \
		RUN_LOG_NAME_STEM=check_place CHECK_STAGE=3_place
	$(PYTHON) scripts/check_floorplan.py quena_pfe

top-final: top-place
	$(call orfs,quena_pfe) finish

$(call results,quena_pfe)/quena_pfe_%.lib: $(call results,quena_pfe)/6_final.odb
	$(call orfs,quena_pfe) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* ABSTRACT_VIEW=1

top-abstract: top-final
	$(MAKE) --no-print-directory $(call views_of,quena_pfe)

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and the SDC of each sign-off mode
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
level_views = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v .spef $(CORNER_VIEWS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
ALL_VIEWS := $(call level_views,pfe_tile) $(call level_views,quena_pfe)
copy_view = mkdir -p $(@D) && cp $< $@
level_sources = $(addprefix $(call results,$(1))/,6_final.gds 6_final.v 6_final.spef $(1).lef $(CORNER_VIEWS:%=$(1)_%.lib))
SOURCE_PAIRS := $(foreach level,pfe_tile quena_pfe,\
	$(foreach source,$(call level_sources,$(level)),$(source):$(call results,$(level))/6_final.odb))

views: tile-abstract top-abstract
	$(MAKE) --no-print-directory view-files

# Collect the views that the levels' targets built. A view that the flow did not write has no rule, so make
# stops on it, and the loops stop on one that was written empty or before its level's routed database.
view-files: $(ALL_VIEWS)
	for view in $^; do test -s $$view || { echo "views: $$view is empty"; exit 1; }; done
	for pair in $(SOURCE_PAIRS); do \
		source=$${pair%%:*}; database=$${pair#*:}; \
		if ! test -e $$database || test $$source -ot $$database; then \
			echo "views: $$source is older than $$database, or that is missing"; exit 1; \
		fi; \
	done
	ls -l $^

# Tile views
TILE_VIEW := $(VIEWS)/pfe_tile/pfe_tile
$(TILE_VIEW).gds $(TILE_VIEW).v $(TILE_VIEW).spef: $(TILE_VIEW).%: $(call results,pfe_tile)/6_final.%
	$(copy_view)

$(TILE_VIEW).lef $(CORNER_VIEWS:%=$(TILE_VIEW)_%.lib): $(VIEWS)/pfe_tile/%: $(call results,pfe_tile)/%
	$(copy_view)

$(VIEW_MODES:%=$(TILE_VIEW)_%.sdc): $(TILE_VIEW)_%.sdc: signoff/pfe_tile.toml constraints/pfe_tile.sdc \
		constraints/pfe_tile_scan.sdc scripts/mode_sdc.py
	$(PYTHON) scripts/mode_sdc.py pfe_tile $* $@

# Top views
TOP_VIEW := $(VIEWS)/quena_pfe/quena_pfe
$(TOP_VIEW).gds $(TOP_VIEW).v $(TOP_VIEW).spef: $(TOP_VIEW).%: $(call results,quena_pfe)/6_final.%
	$(copy_view)

$(TOP_VIEW).lef $(CORNER_VIEWS:%=$(TOP_VIEW)_%.lib): $(VIEWS)/quena_pfe/%: $(call results,quena_pfe)/%
	$(copy_view)

$(VIEW_MODES:%=$(TOP_VIEW)_%.sdc): $(TOP_VIEW)_%.sdc: signoff/quena_pfe.toml constraints/quena_pfe.sdc \
		constraints/quena_pfe_scan.sdc scripts/mode_sdc.py
	$(PYTHON) scripts/mode_sdc.py quena_pfe $* $@

# Sign-off of both levels, tile first, since the top's run reads the tile's, then the project's own checks.
# Every step runs, and the target fails at the end if any step failed. Each run writes its figures to
# runs/signoff.csv, which the record check of later runs compares with once it is committed.
SIGNOFF_CORES ?= $(NUM_CORES)
signoff: views
	status=0; \
	signoff run signoff/pfe_tile.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/quena_pfe.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The project's own checks on the final views of both levels. Each prints a CHECK line; every check runs,
# and the target fails at the end if any failed.
OWN_CHECKS := \
	"scripts/scan_shift/scan_shift.py pfe_tile" \
	"scripts/scan_shift/scan_shift.py quena_pfe" \
	"scripts/checks/flat_sta.py quena_pfe" \
	"scripts/checks/stage_slack.py pfe_tile" \
	"scripts/checks/fanout.py pfe_tile" \
	"scripts/checks/slvt_share.py pfe_tile" \
	"scripts/checks/slvt_share.py quena_pfe" \
	"scripts/checks/utilization.py pfe_tile" \
	"scripts/checks/channels.py quena_pfe" \
	"scripts/checks/clock_slew.py pfe_tile" \
	"scripts/checks/clock_slew.py quena_pfe"
checks:
	mkdir -p $(BUILD)/checks
	status=0; \
	sh scripts/four_state.sh || status=1; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		$(PYTHON) $$check || status=1; \
	done; \
	exit $$status

clean: clean-tile clean-top

clean-tile:
	rm -rf $(BUILD)/pfe_tile

clean-top:
	rm -rf $(BUILD)/quena_pfe
