# Top power grid dimensions

# Straps in um: each pair starts at the offset from the core edge, VSS first, VDD one width and spacing further
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.128
set m7_pitch 10.8
set m7_offset 2.0

# M8 and M9 carry only power: the widest strap the rules allow, 1 um apart (M8.S.8 and M9.S.8)
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 7.2
set m8_offset 4.0
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 7.2
set m9_offset 4.0

# Denser pitches east of the tiles, where the owner banks stand, and over the SRAMs
set east_m7_pitch 5.4
set owner_m5_pitch 1.08
set bank_m5_pitch 2.16

# Bumps: each rail on a square pitch, VSS offset by half a pitch, feed points along the M9 straps under each pad
set bump_pitch 50.0
set bump_pad 16.0
set bump_points 5
