# Trim the inner M5 straps

# Remove every shape of the inner M5 pairs below their start and above their end, the same distance from
# the north core edge: strap ends, their via stacks and the stacks' M3 pads. The input pins sit on the south
# edge and the output pins on the north edge, on M5 tracks clear of the outer pairs only. The outer pairs and
# the M6 pins are left as pdngen built them.
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set origin [expr { [$core xMin] + round(($m5_offset - $m5_pitch / 4) * $dbu) }]
set pitch [expr { round($m5_pitch * $dbu) }]
set half [expr { $pitch / 2 }]
set cut [expr { [$core yMin] + round($m5_inner_start * $dbu) }]
set end [expr { [$core yMax] - round($m5_inner_start * $dbu) }]
set m5 [[$block getTech] findLayer M5]

# Remove or shorten each inner shape
set removed 0
set shortened 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { ([$box yMin] >= $cut && [$box yMax] <= $end) || [$box getWireShapeType] eq "FOLLOWPIN" } {
        continue
      }
      if { [$box isVia] } {
        lassign [$box getViaXY] x y
      } else {
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
      if { ($x - $origin) % $pitch < $half } {
        continue
      }
      set layer [$box getTechLayer]
      if { ![$box isVia] && $layer eq $m5 && [$box yMax] > $cut && [$box yMin] < $end } {
        set shape [$box getWireShapeType]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [expr { max([$box yMin], $cut) }]
        set y1 [expr { min([$box yMax], $end) }]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 $shape
        incr shortened
      } elseif { [$box isVia] || (([$box yMax] <= $cut || [$box yMin] >= $end) && [$layer getName] in {M3 M5}) } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Inner M5 straps: $shortened shortened to run from [expr { $cut / double($dbu) }] to [expr { $end / double($dbu) }] um, $removed shapes removed beyond"
if { $shortened == 0 } {
  utl::error FLW 871 "no inner M5 strap reaches above its start"
}
