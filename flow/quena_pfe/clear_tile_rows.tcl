# Cells off the tile rows

# Repair puts a long net's repeaters along its Steiner tree, which ignores the tiles, and legalization then
# pushed those that stood on a tile into the nearest gap between tile columns: nets from the west region's
# north and south ends to the band left their repeaters in the 4.5 um gap between columns 0 and 1, and their
# pin access overflowed the gap's vertical tracks (run 028). Each placed cell on a tile row, over a tile or
# in a gap, moves straight to the nearer edge of the row, in the band or a strip, ahead of legalization.
proc clear_tile_rows { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "pfe_tile" } {
      set box [$inst getBBox]
      dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
  }
  if { [dict size $rows] == 0 } {
    utl::error FLW 871 "no pfe_tile instance"
  }

  # Tile rows as x0 x1 y0 y1 in dbu
  set spans {}
  dict for {span columns} $rows {
    lassign $span y0 y1
    set columns [lsort -integer -index 0 $columns]
    lappend spans [list [lindex $columns 0 0] [lindex $columns end 1] $y0 $y1]
  }

  set margin [expr { round(0.6 * $dbu) }]
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
        continue
      }
      if { $y - $y0 < $y1 - $y } {
        set target [expr { $y0 - $margin - [$box getDY] }]
      } else {
        set target [expr { $y1 + $margin }]
      }
      $inst setLocation [$box xMin] $target
      incr moved
      break
    }
  }
  puts "Tile rows: $moved cells moved to the band or a strip"
  return $moved
}
