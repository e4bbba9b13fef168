# Top after placement's design repair

source $::env(PROJECT_DIR)/flow/quena_pfe/clear_tile_rows.tcl
clear_tile_rows

source $::env(PROJECT_DIR)/flow/common/connect_supplies.tcl
