# Force tile constraints

# Select the mode
# Sign-off names func or shift. The flow names none and runs core_clk at its functional period with scan_en free.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [expr {$mode eq "shift" ? 10000.0 : 937.5}]

# Define the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set port drivers and loads
# The abstract's Liberty is written without drivers, because write_timing_model would fold the clock driver into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budget the ports
#
# The tile's ports are timed against the top's registers around it, at the
# top's period of 937.5 ps. Delays count from the mean clock arrival at the
# tile's registers, so the top must deliver its clock to the tile close to
# the mean of its own registers.
#
# in_record, in_valid  The issue register at the band sends the record one
#                      cycle ahead, through the band's hold register and about
#                      300 um of band wire: 60% outside, 40% for T1's input.
# in_coeff             The bank macro's clock-to-output (218 ps, 240 ps with
#                      its 10% derate), the 16-way bank select and the wire to
#                      the tile: 60% outside.
# box_x/y/z            Static while the tile holds records, from the box
#                      registers of the core domain: 50% outside.
# rst_n                The last stage of the core reset synchronizer at the
#                      top, buffered to eight tiles: 50% outside, the rest
#                      for the reset tree inside the tile.
# out_ready            The scatter's registered ready, across the band from
#                      its buffer register: 30% outside, leaving 70% for the
#                      output register and the pipeline-enable registers.
# in_ready, idle       Go to the dispatch and drain logic: 40% outside.
# out_*                Go to the scatter's buffer and owner-bank registers,
#                      east along the band: 40% outside.
# Every minimum is 0, the most pessimistic hold the top can present.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set record_inputs [get_ports {in_valid in_record[*] in_coeff[*]}]
set box_inputs [get_ports {box_x[*] box_y[*] box_z[*] rst_n}]
set_input_delay {*}$core_clock -max [expr {0.60 * $core_period}] $record_inputs
set_input_delay {*}$core_clock -min 0 $record_inputs
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $box_inputs
set_input_delay {*}$core_clock -min 0 $box_inputs
set_input_delay {*}$core_clock -max [expr {0.30 * $core_period}] [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set tile_outputs [get_ports {in_ready idle out_valid out_owner[*] out_force_x[*] out_force_y[*] out_force_z[*] out_count[*]}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $tile_outputs
set_output_delay {*}$core_clock -min 0 $tile_outputs
