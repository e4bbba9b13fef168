# Quena-PFE top power grid

# The top grid has M1 and M2 rails under M5 and M6 straps in its logic, M7
# straps over the whole die, and an M8 and M9 mesh that the bumps feed on M9.
# The tiles' M6 straps are their supply pins, and M6 and M8 both run
# east-west, so the M7 straps also cross the tiles to join them to M8. The
# SRAMs' M4 pins meet M5 straps of their own over each macro.
source [file join [file dirname [info script]] grid.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]

# pdngen centres the first strap on its offset, so every offset below moves
# by half a width to start the pair there, as the pin placement assumes.
proc pair_offset { offset width } {
  return [expr { $offset + $width / 2.0 }]
}

# Find the tile columns and the east edge of the tile array
set tile_centres {}
set tiles_x1 $core_x0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pfe_tile" } {
    set box [$inst getBBox]
    lappend tile_centres [expr { round(([$box xMin] + [$box xMax]) / 2.0) / double($dbu) }]
    set tiles_x1 [expr { max($tiles_x1, [$box xMax] / double($dbu)) }]
  }
}
set tile_centres [lsort -real -unique $tile_centres]
if { [llength $tile_centres] == 0 } {
  utl::error FLW 891 "no pfe_tile instance to place the grid around"
}

# Find the M7 pins, whose tracks the straps keep clear of
set m7_pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] eq "M7" } {
        lappend m7_pins [list [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
      }
    }
  }
}

# Rails, straps and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [pair_offset $m5_offset $m5_width]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [pair_offset $m6_offset $m6_width]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [pair_offset $m7_offset $m7_width]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [pair_offset $m8_offset $m8_width]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [pair_offset $m9_offset $m9_width]

# Add M7 pairs between the regular ones east of the tiles, over the owner banks
set pair_width [expr { 2 * $m7_width + $m7_spacing }]
set first [expr { int(ceil(($tiles_x1 + 1.0 - $core_x0 - $m7_offset) / $m7_pitch)) }]
for { set step $east_m7_pitch } { $step < $m7_pitch - 1e-6 } { set step [expr { $step + $east_m7_pitch }] } {
  set start [expr { $m7_offset + $first * $m7_pitch + $step }]
  set count [expr { int(floor(($core_x1 - $core_x0 - $start - $pair_width) / $m7_pitch)) + 1 }]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [pair_offset $start $m7_width] -number_of_straps $count
  puts "East M7 pairs: $count from [format %.3f [expr { $core_x0 + $start }]] um"
}

# Centre an M7 pair on each tile column
# Sign-off's solver draws a tile's current from the middle of each of its M6
# pins, so a pair on the centre line keeps that current off the pins' length.
# Where a regular pair already stands there, it serves. Otherwise the new pair
# steps aside in 0.128 um steps from any pin's track.
foreach centre $tile_centres {
  set regular [expr { round(($centre - $pair_width / 2.0 - $core_x0 - $m7_offset) / $m7_pitch) }]
  set regular_centre [expr { $core_x0 + $m7_offset + $regular * $m7_pitch + $pair_width / 2.0 }]
  if { abs($regular_centre - $centre) < $pair_width + $m7_spacing } {
    puts "Tile column at [format %.3f $centre] um: served by the regular M7 pair"
    continue
  }
  set placed 0
  foreach shift { 0 0.128 -0.128 0.256 -0.256 0.384 -0.384 0.512 -0.512 0.64 -0.64 } {
    set start [expr { $centre + $shift - $pair_width / 2.0 }]
    set end [expr { $start + $pair_width }]
    set clear [expr { abs($regular_centre - $centre - $shift) >= $pair_width + $m7_spacing }]
    foreach pin $m7_pins {
      if { [lindex $pin 1] > $start - 0.1 && [lindex $pin 0] < $end + 0.1 } {
        set clear 0
      }
    }
    if { $clear } {
      add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset [pair_offset [expr { $start - $core_x0 }] $m7_width] -number_of_straps 1
      puts "Tile column at [format %.3f $centre] um: M7 pair from [format %.3f $start] um"
      set placed 1
      break
    }
  }
  if { !$placed } {
    utl::error FLW 892 "no track clear of pins for an M7 pair on the tile column at $centre um"
  }
}

# Vias, with cut pitches that keep V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 pins to the M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pfe_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# Give each SRAM M5 straps over its M4 pins
define_pdn_grid -name owner_srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid owner_srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $owner_m5_pitch \
  -offset [pair_offset $m5_offset $m5_width]
add_pdn_connect -grid owner_srams -layers {M4 M5}
add_pdn_connect -grid owner_srams -layers {M5 M6}

define_pdn_grid -name bank_srams -voltage_domains CORE -macro -cells fakeram7_256x34 -halo {0 0 0 0}
add_pdn_stripe -grid bank_srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $bank_m5_pitch \
  -offset [pair_offset $m5_offset $m5_width]
add_pdn_connect -grid bank_srams -layers {M4 M5}
add_pdn_connect -grid bank_srams -layers {M5 M6}
