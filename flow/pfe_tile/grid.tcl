# Tile power grid dimensions

# Straps in um: VDD at the offset from the core edge, VSS one width and spacing further
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 0.513
