# Quena-PFE top power grid

# The top grid has M1 and M2 rails under M5 and M6 straps in its logic
# regions, M7 straps over the whole die, and an M8 and M9 mesh that the bumps
# feed on M9. The tiles' M6 straps are their supply pins, and M6 and M8 both
# run east-west, so the M7 straps also cross the tiles to join them to M8.
# The SRAMs' M4 pins meet the M5 straps that pass over them.
source [file join [file dirname [info script]] grid.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Vias, with cut pitches that keep V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 pins to the M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pfe_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 pins to the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
