# Quena-PFE top floorplan

# The tiles stand in two rows of four, tiles 0 to 3 in the north row and 4 to
# 7 mirrored (MX) in the south row, so that every tile's pins face the band
# between the rows. The band holds the 16 coefficient banks in one row of
# eight facing pairs: the left macro of each pair is mirrored (MY), which
# turns its pins, on the west edge in the LEF, to face the right one across
# a logic column. The owner banks stand on the east side as eight facing
# pairs (xy left, zc right) with the bank's adders in the column between.
# Lane pins are on the west edge, export pins on the east edge beside the
# owner banks, and the ring on the north edge above the east region.
source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] .. common pins.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Margins in um
set west_width 28.0
set tile_gap 4.32
set band_gap 10.0
set pin_column 10.0
set pair_gap 4.32
set east_gap 20.0
set owner_row_gap 4.32

# Find the blocks by master, in index order
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc place { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

set tiles [instances_of pfe_tile]
set banks [instances_of fakeram7_256x34]
set owners [instances_of fakeregfile_128x64]
if { [llength $tiles] != 8 || [llength $banks] != 16 || [llength $owners] != 16 } {
  utl::error FLW 841 "expected 8 tiles, 16 banks and 16 owner macros, found [llength $tiles], [llength $banks], [llength $owners]"
}
lassign [master_size pfe_tile] tile_w tile_h
lassign [master_size fakeram7_256x34] bank_w bank_h
lassign [master_size fakeregfile_128x64] owner_w owner_h

# Give the north and south strips what the core height leaves beside the rows and the band
set edge_gap [expr { ($core_y1 - $core_y0 - 2 * $tile_h - 2 * $band_gap - $bank_h) / 2 }]
if { $edge_gap <= 0 || $edge_gap > 12.0 } {
  utl::error FLW 842 "the core height leaves strips of $edge_gap um beside the tile rows"
}

# Place the tiles
set array_x0 [expr { $core_x0 + $west_width }]
set south_y [expr { $core_y0 + $edge_gap }]
set band_y [expr { $south_y + $tile_h + $band_gap }]
set north_y [expr { $band_y + $bank_h + $band_gap }]
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr { $array_x0 + $column * ($tile_w + $tile_gap) }]
  place [lindex $tiles $column] $x $north_y R0
  place [lindex $tiles [expr { $column + 4 }]] $x $south_y MX
}
set array_x1 [expr { $array_x0 + 4 * $tile_w + 3 * $tile_gap }]

# Place the coefficient banks, centred under the tile array
set pair_w [expr { 2 * $bank_w + $pin_column }]
set pairs_w [expr { 8 * $pair_w + 7 * $pair_gap }]
set pairs_x0 [expr { ($array_x0 + $array_x1 - $pairs_w) / 2 }]
for { set pair 0 } { $pair < 8 } { incr pair } {
  set x [expr { $pairs_x0 + $pair * ($pair_w + $pair_gap) }]
  place [lindex $banks [expr { 2 * $pair }]] $x $band_y MY
  place [lindex $banks [expr { 2 * $pair + 1 }]] [expr { $x + $bank_w + $pin_column }] $band_y R0
}

# Place the owner banks at the east edge, two columns of four pairs, centred in height
set owner_pair_w [expr { 2 * $owner_w + $pin_column }]
set owners_w [expr { 2 * $owner_pair_w + $pair_gap }]
set owners_h [expr { 4 * $owner_h + 3 * $owner_row_gap }]
set owners_x0 [expr { $array_x1 + $east_gap }]
set owners_y0 [expr { ($core_y0 + $core_y1 - $owners_h) / 2 }]
if { $owners_x0 + $owners_w > $core_x1 } {
  utl::error FLW 843 "the owner banks end at [expr { $owners_x0 + $owners_w }] um, beyond the core"
}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set x [expr { $owners_x0 + ($bank / 4) * ($owner_pair_w + $pair_gap) }]
  set y [expr { $owners_y0 + ($bank % 4) * ($owner_h + $owner_row_gap) }]
  place [lindex $owners [expr { 2 * $bank }]] $x $y MY
  place [lindex $owners [expr { 2 * $bank + 1 }]] [expr { $x + $owner_w + $pin_column }] $y R0
}
puts "Top blocks: tiles from x $array_x0 to $array_x1 um, banks from $pairs_x0 um, owner banks from $owners_x0 um"

# Lane pins on the west edge, one lane after another from south to north, with the core clock and reset in the middle
set lane_pins {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  if { $lane == 4 } {
    lappend lane_pins core_clk core_rst_n
  }
  lappend lane_pins lane_valid\[$lane\]
  for { set bit [expr { 128 * $lane }] } { $bit < 128 * ($lane + 1) } { incr bit } {
    lappend lane_pins lane_data\[$bit\]
  }
  lappend lane_pins lane_credit\[$lane\]
}
spread_pins $lane_pins west [free_tracks [expr { $core_y0 + 2.0 }] [expr { $core_y1 - 2.0 }] 0.012 0.048 {}] M4

# Fence each lane queue beside its own pins
# The lane inputs arrive with 65% of the period spent outside, so a queue's
# entries must sit next to its pins, and not next to the dispatch, which a
# whole cycle of wire separates from the queue's head. Each queue gets the
# slice of the west region that its pins span. Other cells may use the slice.
set region_x1 [expr { $array_x0 - 1.08 }]
set spans {}
for { set lane 0 } { $lane < 8 } { incr lane } {
  set ys {}
  foreach name [list lane_valid\[$lane\] lane_credit\[$lane\]] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Split the west region between neighbouring lanes, on a row boundary
set row_height [expr { int(0.27 * $dbu) }]
set bounds [list [$core yMin]]
for { set lane 1 } { $lane < 8 } { incr lane } {
  set middle [expr { ([lindex $spans [expr { $lane - 1 }] 1] + [lindex $spans $lane 0]) / 2 }]
  lappend bounds [expr { [$core yMin] + (($middle - [$core yMin]) / $row_height) * $row_height }]
}
lappend bounds [$core yMax]
for { set lane 0 } { $lane < 8 } { incr lane } {
  set y0 [lindex $bounds $lane]
  set y1 [lindex $bounds [expr { $lane + 1 }]]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $y0 [expr { int($region_x1 * $dbu) }] $y1
  set members 0
  foreach inst [$block getInsts] {
    if { [string first "g_lane\\\[$lane\\\].u_lane_queue/" [$inst getName]] == 0 } {
      $region addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 844 "lane queue $lane has no cells to fence"
  }
  puts "Lane $lane: $members cells fenced from y [expr { $y0 / double($dbu) }] to [expr { $y1 / double($dbu) }] um"
}

# Export pins on the east edge, above and below the owner banks
set export_pins [ordered_pins {export_valid export_ready export_data*}]
set owner_span [list [list [expr { $owners_y0 - 2.0 }] [expr { $owners_y0 + $owners_h + 2.0 }]]]
spread_pins $export_pins east [free_tracks [expr { $core_y0 + 2.0 }] [expr { $core_y1 - 2.0 }] 0.012 0.048 $owner_span] M4

# Ring pins on the north edge and scan pins on the south edge, over the east region
set m5_straps [strap_intervals $core_x0 $core_x1 [expr { $core_x0 + $m5_offset }] $m5_pitch \
  [expr { 2 * $m5_width + $m5_spacing }] 0.1]
set east_tracks [free_tracks [expr { $array_x1 + 2.0 }] [expr { $core_x1 - 2.0 }] 0.012 0.048 $m5_straps]
spread_pins [ordered_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] north $east_tracks M5
spread_pins [ordered_pins {scan_en scan_in* scan_out*}] south $east_tracks M5

check_all_pins_ordered [concat $lane_pins $export_pins [ordered_pins {ring_* scan_*}]]
