# Quena-PFE top floorplan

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
# Blocks stand on a 0.432 um grid in x, the common multiple of the 0.054 um
# site and the 0.048 um M5 pitch, so every tile's pins meet the top's M5
# tracks. Macros with M4 pins stand on the 0.048 um M4 pitch in y. Pairs
# stand back to back less than two keep-outs apart, so no row is left between
# them whose rails no strap would reach.
set column_gap 4.5
set pin_column 10.0
set pair_gap 1.9
# Owner pairs stand 32 um apart, so that each bank's adders, the scatter's record selects and the SRAMs' hold
# buffers spread out of the logic column. At 4.32 um the columns overflowed M3 after the tree (run 022), and at
# 11.88 um the logic columns and the gaps still carried most of the 16,229 overflow after the tree (run 024).
# The gaps are channels over the 12 um limit, a miss kept for the routing of the east region.
set owner_row_gap 32.0
set x_grid 0.432
set y_grid 0.048

proc on_grid { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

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
set column_pitch [expr { ceil(($tile_w + $column_gap) / $x_grid) * $x_grid }]

# Give the band's two channels what the core height leaves beside the strips, the rows and the macros
# A strip lies between each tile row and the core's north or south edge, since the band alone overflowed
# global routing without them (run 009: 13,000 overflowed edges after five congestion iterations)
set strip 11.88
set band_gap [expr { ($core_y1 - $core_y0 - 2 * $strip - 2 * $tile_h - $bank_h) / 2 }]
if { $band_gap <= 2.0 || $band_gap > 12.0 } {
  utl::error FLW 842 "the core height leaves band channels of $band_gap um"
}

# Place the tiles on the grid, the west region beside them sized for the lane queues
set array_x0 [on_grid [expr { $core_x0 + 28.0 }] $x_grid]
set south_y [expr { $core_y0 + $strip }]
set band_y [on_grid [expr { $south_y + $tile_h + $band_gap }] $y_grid]
set north_y [expr { $core_y1 - $strip - $tile_h }]
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr { $array_x0 + $column * $column_pitch }]
  place [lindex $tiles $column] $x $north_y R0
  place [lindex $tiles [expr { $column + 4 }]] $x $south_y MX
}
set array_x1 [expr { $array_x0 + 3 * $column_pitch + $tile_w }]

# Place the coefficient banks, centred under the tile array
set pair_w [expr { 2 * $bank_w + $pin_column }]
set pair_pitch [on_grid [expr { $pair_w + $pair_gap }] $x_grid]
set pairs_w [expr { 7 * $pair_pitch + $pair_w }]
set pairs_x0 [on_grid [expr { ($array_x0 + $array_x1 - $pairs_w) / 2 }] $x_grid]
for { set pair 0 } { $pair < 8 } { incr pair } {
  set x [expr { $pairs_x0 + $pair * $pair_pitch }]
  place [lindex $banks [expr { 2 * $pair }]] $x $band_y MY
  place [lindex $banks [expr { 2 * $pair + 1 }]] [on_grid [expr { $x + $bank_w + $pin_column }] $x_grid] $band_y R0
}

# Place the owner banks at the east edge, two columns of four pairs back to back, pins facing out
# Facing across a 12 um logic column, two SRAMs' pins, hold buffers and adders filled the column beside the
# west macro's pins to 94% to 105% while the east edge stayed empty, and the east region overflowed by about
# 10,000 edges after the tree (run 028). Back to back, each SRAM faces a logic region of its own.
set owner_pair_w [expr { 2 * $owner_w + $pair_gap }]
set owner_west 21.0
set owner_middle 17.3
set owners_w [expr { 2 * $owner_pair_w + $owner_middle }]
set owners_h [expr { 4 * $owner_h + 3 * $owner_row_gap }]
set owners_x0 [on_grid [expr { $array_x1 + $owner_west }] $x_grid]
set owners_y0 [on_grid [expr { ($core_y0 + $core_y1 - $owners_h) / 2 }] $y_grid]
# The east column stands lower than the west one by up to half a pair's pitch, as far as the core allows, so that
# each SRAM's pins face the gap between two pairs of the other column. Level with each other, both columns' pins,
# adders and hold buffers filled the 17.3 um between them to 90% to 100%, which held about 2,400 of the 3,026
# edges that global routing overflowed after the tree (run 029's tA). The west column keeps its place: with the
# stagger centred, its lowest SRAM stood in the way of the south strip's records into the scatter, and the
# strip's east end overflowed by about 540 edges (run 030's F1).
set owner_stagger [on_grid [expr { min(($owner_h + $owner_row_gap) / 2, $owners_y0 - $core_y0 - 2.0) }] $y_grid]
if { $owners_x0 + $owners_w > $core_x1 } {
  utl::error FLW 843 "the owner banks end at [expr { $owners_x0 + $owners_w }] um, beyond the core"
}
for { set bank 0 } { $bank < 8 } { incr bank } {
  set x [on_grid [expr { $owners_x0 + ($bank / 4) * ($owner_pair_w + $owner_middle) }] $x_grid]
  set y [on_grid [expr { $owners_y0 - ($bank / 4) * $owner_stagger + ($bank % 4) * ($owner_h + $owner_row_gap) }] $y_grid]
  place [lindex $owners [expr { 2 * $bank }]] $x $y R0
  place [lindex $owners [expr { 2 * $bank + 1 }]] [on_grid [expr { $x + $owner_w + $pair_gap }] $x_grid] $y MY
}
puts "Top blocks: tiles from x $array_x0 to $array_x1 um, banks from $pairs_x0 um, owner banks from $owners_x0 um"

# Fence the lane queues into the west region, and the scatter, owner banks, export and ring node into the east region
# Unfenced, global placement spread the scatter's entry registers through both strips over tile columns 2
# and 3 and the band's east end, and every record then dropped through the gap between those columns to
# the scatter's choice (run 020: 49,639 overflowed M3 edges). The ring node stood in the north strip, whose
# east end carries the outputs of three tiles, 40 um from its pins (run 022). The fences hold for global placement only.
proc fence { name x0 y0 x1 y1 pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 845 "fence $name matches no cell"
  }
  # The macros that stand inside the fence join its group as well. Global placement spreads a fenced region's
  # cells over its whole box and counts only its own group's fixed instances as taken: without them it read
  # the east region's free area as 25,368 um2 with its 16 register files standing in it, left 8,079 cells
  # over the macros, and legalization piled them against the macros' edges, where cells covered 79 to 80% of
  # the area beside owner bank 1's register files and the detailed router's violations gathered (run 035).
  # With the macros in the group it read 20,848 um2 and left 581 cells over macros; the 8 um bins east of the
  # tiles that cells cover to over 70% after legalization went from 37 to 3 (run 036).
  set macros 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMin] >= round($x0 * $dbu) && [$box xMax] <= round($x1 * $dbu)
         && [$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu) } {
      $group addInst $inst
      incr macros
    }
  }
  puts "Fence $name: $members cells and $macros macros in x $x0 to $x1 um, y $y0 to $y1 um"
}

set keep_out 1.08
fence west_region $core_x0 $core_y0 [expr { $array_x0 - $keep_out }] $core_y1 {^g_lane\\?\[[0-9]\\?\]\.u_lane_queue/}
fence east_region [expr { $array_x1 + $keep_out }] $core_y0 $core_x1 $core_y1 {^(u_scatter|g_owner\\?\[[0-9]\\?\]\.u_owner_bank|u_export|u_ring_node|u_ring_reset)/}

# Lane pins on the west edge, one lane after another from south to north, with the core clock and reset in the middle
# They span the middle 150 um of the edge, centred on the band, because the lane queues gather at the band's west
# end beside the dispatch, and a lane input has only 35% of the period inside the top.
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
set band_middle [expr { ($core_y0 + $core_y1) / 2 }]
spread_pins $lane_pins west [free_tracks [expr { $band_middle - 75.0 }] [expr { $band_middle + 75.0 }] 0.012 0.048 {}] M4

# Export pins on the east edge, clear of the owner banks' span, which leaves them the part above the banks
# The handshake sits in the middle of the order, so that export_valid is close to its register east of the banks.
set export_data_pins [ordered_pins {export_data*}]
set half [expr { [llength $export_data_pins] / 2 }]
set export_pins [concat [lrange $export_data_pins 0 [expr { $half - 1 }]] export_valid export_ready \
  [lrange $export_data_pins $half end]]
set owner_span [list [list [expr { $owners_y0 - $owner_stagger - 2.0 }] [expr { $owners_y0 + $owners_h + 2.0 }]]]
spread_pins $export_pins east [free_tracks [expr { $core_y0 + 2.0 }] [expr { $core_y1 - 2.0 }] 0.012 0.048 $owner_span] M4

# Ring pins on the north edge, over the east region
set m5_straps [strap_intervals $core_x0 $core_x1 [expr { $core_x0 + $m5_offset }] $m5_pitch \
  [expr { 2 * $m5_width + $m5_spacing }] 0.1]
set east_tracks [free_tracks [expr { $array_x1 + 2.0 }] [expr { $core_x1 - 2.0 }] 0.012 0.048 $m5_straps]
spread_pins [ordered_pins {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] north $east_tracks M5

# Tile chain pins on M7 over each tile's own column, on the edge that its row touches
# From the east region, the 192 chain ends filled the last vertical cut to 84%.
set m7_straps [strap_intervals $core_x0 $core_x1 [expr { $core_x0 + $m7_offset }] $m7_pitch \
  [expr { 2 * $m7_width + $m7_spacing }] 0.1]
if { ![regexp {:(\d+)-} [lindex $::env(SCAN_CHAINS) 0] -> tile_ports] } {
  utl::error FLW 844 "SCAN_CHAINS gives no first chain of the top's own"
}
set chains_per_tile [expr { $tile_ports / 8 }]
set tile_scan_pins {}
for { set tile 0 } { $tile < 8 } { incr tile } {
  set column [expr { $tile % 4 }]
  set x [expr { $array_x0 + $column * $column_pitch }]
  set tracks [free_tracks [expr { $x + 2.0 }] [expr { $x + $tile_w - 2.0 }] 0.016 0.064 $m7_straps]
  set names {}
  for { set chain 0 } { $chain < $chains_per_tile } { incr chain } {
    set port [expr { $tile * $chains_per_tile + $chain }]
    lappend names scan_in\[$port\] scan_out\[$port\]
  }
  spread_pins $names [expr { $tile < 4 ? "north" : "south" }] $tracks M7
  lappend tile_scan_pins {*}$names
}

# The top's own scan pins on the south edge, over the east region
set own_scan_pins [list scan_en]
foreach port [ordered_pins {scan_in*}] {
  if { [lsearch -exact $tile_scan_pins $port] < 0 } {
    lappend own_scan_pins $port
  }
}
foreach port [ordered_pins {scan_out*}] {
  if { [lsearch -exact $tile_scan_pins $port] < 0 } {
    lappend own_scan_pins $port
  }
}
spread_pins $own_scan_pins south $east_tracks M5

check_all_pins_ordered [concat $lane_pins $export_pins [ordered_pins {ring_*}] $tile_scan_pins $own_scan_pins]

# Constants that cross a module boundary become tie cells, ahead of the flow's tie fanout repair
source [file join [file dirname [info script]] .. common fold_constants.tcl]
