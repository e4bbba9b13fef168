# Inner M5 strap trim

source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set origin [expr { [$core xMin] + round(($m5_offset - $m5_pitch / 4) * $dbu) }]
set pitch [expr { round($m5_pitch * $dbu) }]
set half [expr { $pitch / 2 }]
set cut [expr { [$core yMin] + round($m5_inner_start * $dbu) }]
set m5 [[$block getTech] findLayer M5]

# Remove or shorten each inner shape below the start, with its via stacks and M3 pads
set removed 0
set shortened 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box yMin] >= $cut || [$box getWireShapeType] eq "FOLLOWPIN" } {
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
      if { ![$box isVia] && $layer eq $m5 && [$box yMax] > $cut } {
        set shape [$box getWireShapeType]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 $x0 $cut $x1 $y1 $shape
        incr shortened
      } elseif { [$box isVia] || ([$box yMax] <= $cut && [$layer getName] in {M3 M5}) } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Inner M5 straps: $shortened shortened to start at [expr { $cut / double($dbu) }] um, $removed shapes removed below"
if { $shortened == 0 } {
  utl::error FLW 871 "no inner M5 strap reaches above its start"
}
