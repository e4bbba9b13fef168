# Quena-PFE top scan ports

# Scan enable and chains
# The last chain holds the ring_clk flops and the others the core_clk flops, so each chain's ports are timed to its own clock.
# Chain ends connect to the tester's pins at the die edge: 40% outside each way.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]
set scan_period [get_property [get_clocks core_clk] period]
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
# Bound scan_en like the resets, by one core period without an input delay, and drop its hold check. The tester
# changes it only while the clocks are stopped, and it reaches flops of both clocks, so a budget on either clock
# made a crossing of its paths to the other: with the core_clk budget the ring flops missed by 422 ps.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
# Drop hold on scan_en, which the bound above keeps on the setup side.
set_false_path -hold -from [get_ports scan_en]
set_input_delay {*}$core_clock -max [expr {0.40 * $scan_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.40 * $scan_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_clock -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0 [get_ports "scan_out\[$ring_chain\]"]
