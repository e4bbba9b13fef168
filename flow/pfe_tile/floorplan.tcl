# Force tile floorplan

source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]

# Order the pins west to east by the data flow
# The inputs go on the south edge, which faces the coefficient band, and the outputs on the north edge, which
# faces the top's strip (the south row is mirrored with MX). With every pin on the band's side, the band had
# to carry the tiles' outputs east beside the records and coefficients, and global routing overflowed it
# while the strips stayed empty (run 010).
set south_pins [ordered_pins {
  scan_en scan_in* scan_out* box_x* box_y* box_z* in_valid in_record* in_coeff* in_ready
  core_clk rst_n idle
}]
set north_pins [ordered_pins {
  out_ready out_valid out_owner* out_count* out_force_x* out_force_y* out_force_z*
}]
check_all_pins_ordered [concat $south_pins $north_pins]

# Spread them over the M5 tracks clear of the M5 straps, 2 um in from each corner. The inner strap pairs
# stop short of the south edge, so the south pins may use their tracks; they run to the north edge, where the
# pins keep clear of them. Cutting them back at the north edge as well raised the tile's static drop from
# 0.36% to 0.66%, worst at the clock buffers along that edge (run 011).
set pair_width [expr { 2 * $m5_width + $m5_spacing }]
set straps [strap_intervals $core_x0 $core_x1 [expr { $core_x0 + $m5_offset }] $m5_pitch $pair_width 0.1]
set inner [strap_intervals $core_x0 $core_x1 [expr { $core_x0 + $m5_inner_offset }] $m5_pitch $pair_width 0.1]
set tracks [free_tracks [expr { $core_x0 + 2.0 }] [expr { $core_x1 - 2.0 }] 0.012 0.048 $straps]
set north_tracks [free_tracks [expr { $core_x0 + 2.0 }] [expr { $core_x1 - 2.0 }] 0.012 0.048 [concat $straps $inner]]
spread_pins $south_pins south $tracks M5
spread_pins $north_pins north $north_tracks M5
puts "Tile pins: [llength $south_pins] on the south edge over [llength $tracks] free M5 tracks and [llength $north_pins] on the north edge over [llength $north_tracks]"

# Fold constants that cross a module boundary into tie cells
source [file join [file dirname [info script]] .. common fold_constants.tcl]
