# Top power grid dimensions

# Straps in um: VDD at the offset from the core edge, VSS one width and spacing further
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 0.4
set m8_pitch 21.6
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 0.4
set m9_pitch 21.6
set m9_offset 4.0
