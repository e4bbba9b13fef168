# Force tile scan ports

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set scan_period [get_property [get_clocks core_clk] period]
set shift_period 10000.0

# Time scan enable
# The tester keeps scan_en low through functional operation and changes it only
# between shift and capture cycles of the 10 ns test clock. It reaches every scan
# flop and clock gate, so 70% of the shift period is left for its tree.
if {$mode eq "func"} {
  # Hold scan_en low in func, as the tester does: every flop takes D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay {*}$core_clock -max [expr {0.30 * $shift_period}] [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
  # Bound scan_en by the shift period, not by one functional period: the flow runs core_clk at 937.5 ps, but
  # scan_en only changes with the 10 ns test clock. Hold keeps the input delay's minimum, as in shift.
  set_max_delay $shift_period -from [get_ports scan_en]
}

# Time the scan chains
# The chains' ends connect to the neighbouring chain segments at the top: 40% outside each way.
set_input_delay {*}$core_clock -max [expr {0.40 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
