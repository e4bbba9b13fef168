# Force tile scan ports

# Scan enable and chains
# scan_en reaches every scan flop and clock gate, so 70% of the period is left for its tree.
# The chains' ends connect to the neighbouring chain segments at the top: 40% outside each way.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set scan_period [expr {[get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_clock -max [expr {0.30 * $scan_period}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max [expr {0.40 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
