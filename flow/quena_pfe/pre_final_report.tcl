# Top before the final report

# Give M8 and M9 a resistance, which the platform leaves out, so the final
# report's drop analysis runs over the top's mesh. Both take sign-off's 0.4 ohm
# a square (1.0e-2 kohm/um at the 0.04 um minimum width), above the extraction
# rules' 8.4e-3 and 8.9e-3, so the flow's figure is not the kinder one.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# The loaded 6_1_fill.sdc is the global-route stage's, written without the port budgets' reference pins
# (flow/common/strip_reference.tcl), so read the project's constraints again before anything is timed.
# Their reference register is chosen here before extraction, on wires without parasitics, so the report's
# port paths count from a slightly other mean arrival than sign-off's, which chooses it on its own
# extraction.
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
