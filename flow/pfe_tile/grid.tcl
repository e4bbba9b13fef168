# Tile power grid dimensions

# Size the straps in um, VDD at the offset from the core edge and VSS one width and spacing further
# The tile draws about 3.3 W/mm2. With M5 straps every 5.4 um and M6 every 10.8 um, sign-off read its own
# drop as 0.92% against its 0.5% share, so both pitches are halved.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Add M5 pairs halfway between the first
# At a 2.7 um pitch sign-off still read 0.58%, worst at the stage clock roots. Halving the M6 pitch as
# well gained only 0.02%, so the drop is in the rails on their way to the next M5 via stack, and these
# pairs put a stack every 1.35 um. They start one M6 pitch above the core edge, between two rails,
# so that the M5 tracks of the south pins stay free.
set m5_inner_offset [expr { $m5_offset + $m5_pitch / 2 }]
set m5_inner_start 5.535
