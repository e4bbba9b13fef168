# Quena-PFE top constraints

# Select the mode
# Sign-off names func or shift. The flow names none and runs core_clk at its functional period with scan_en free.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 937.5}]
set ring_period 10000.0
set crossing_bound 937.5

# Define the clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, since their Liberty has one typical view that serves both corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64}]

# Set port drivers and loads
# The abstract's Liberty is written without drivers, because write_timing_model would fold the clock driver into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Bound the clock crossings
# The ring node and the register block exchange a request and an acknowledge
# toggle through two-flop synchronizers, with address and data held stable
# until the toggle has crossed. Bound every path from the registers of one
# clock to the other clock to one core period in every mode, so the held words
# settle before the synchronized toggle can use them, and drop the hold check,
# which has no meaning between unrelated clocks. The bounds start at the
# registers, not at the clocks, so that scan_en, which the tester times against
# both clocks, is not taken for a crossing (see the scan constraints).
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
# Drop hold between the unrelated clocks, whose setup side the bounds above keep.
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]

# Bound the reset inputs
# Both resets are asserted asynchronously and released through their reset
# synchronizers, so bound them to one core period instead of timing them to a
# clock, and drop their hold check for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop hold on the asynchronous resets, which the bound above keeps on the setup side.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Budget the ports
# Pair lanes and credits: 65% outside, because the neighbor-list unit is across the die.
# Force export: 45% outside. Register ring: 4 ns outside against ring_clk.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]
set lane_inputs [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.65 * $core_period}] $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max [expr {0.65 * $core_period}] [get_ports {lane_credit[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {lane_credit[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports export_ready]
set_input_delay {*}$core_clock -min 0 [get_ports export_ready]
set export_outputs [get_ports {export_valid export_data[*]}]
set_output_delay {*}$core_clock -max [expr {0.45 * $core_period}] $export_outputs
set_output_delay {*}$core_clock -min 0 $export_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
