# Quena-PFE top scan ports

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]
set scan_period [get_property [get_clocks core_clk] period]
set shift_period 10000.0

# Time scan enable
# The tester keeps scan_en low through functional operation and changes it only
# between shift and capture cycles of the 10 ns test clocks, from a pin at the
# die edge: 40% of the shift period outside, 60% for the tree to every scan flop
# and clock gate. The tester runs core_clk and ring_clk in phase in shift, so
# scan_en is timed against both, and its paths into either clock's flops are
# ordinary paths of the 10 ns tester cycle.
set scan_enable [get_ports scan_en]
if {$mode eq "func"} {
  # Hold scan_en low in func, as the tester does: every flop takes D and every clock gate follows its enable.
  set_case_analysis 0 $scan_enable
} else {
  set_input_delay {*}$core_clock -max [expr {0.40 * $shift_period}] $scan_enable
  set_input_delay {*}$core_clock -min 0 $scan_enable
  set_input_delay {*}$ring_clock -max [expr {0.40 * $shift_period}] $scan_enable -add_delay
  set_input_delay {*}$ring_clock -min 0 $scan_enable -add_delay
}
if {$mode eq "flow"} {
  # Bound scan_en by the shift period, not by one functional period: the flow runs core_clk at 937.5 ps, but
  # scan_en only changes with the 10 ns test clocks. Hold keeps the input delay's minimum, as in shift.
  set_max_delay $shift_period -from $scan_enable
}

# Time the scan chains
# The last chain holds the ring_clk flops and the others the core_clk flops, so each chain's ports are timed to its own clock.
# Chain ends connect to the tester's pins at the die edge: 40% outside each way.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.40 * $scan_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.40 * $scan_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 4000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_clock -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clock -max 4000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clock -min 0 [get_ports "scan_out\[$ring_chain\]"]
