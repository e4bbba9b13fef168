Tile stage balance
==================

Cause
-----

The routed tile of run 013 missed the stage balance by 97 ps:
``stage_slack.py`` read a spread of 247.2 ps across the internal stages, from
T12 at 107.1 ps to T17 at 354.2 ps. The worst paths of the tight stages
showed two causes.

* T17 held only the negation of F and T18 only the skid select, so two stages
  stayed near 354 ps while the slot update of T16 and the interpolation and
  scaling stages T9 to T14 sat between 107 ps and 155 ps.
* The tight stages start on a register that fans out widely: the restraint
  flag of T12 (12 loads, a buffer to 17 and the operand select to 18), the
  recoded tt of T9 (one inverter to 14 partial-product gates), the limit
  flags of g in T14 (a select of 72 loads in front of the force multiply) and
  the rows of T13, which fed three 47-bit adds. The flow repairs setup timing
  only below its 20 ps margin, so these nets keep the drivers that synthesis
  gave them.

Synthesis added a third cause, found in the unplaced netlists during this
run. ABC maps each module for its longest path and then slows the shorter
paths of the module to that length to save area, so the stages of one module
move together. When a trial gave the scaling's T13 a 34-bit add, the other
stages of ``pfe_tile_scale`` (T7, T12 and T14) lost 78 ps to 85 ps at
placement.

Moves
-----

The tile stays 18 cycles from port to port, and the tile bench and the
top bench pass unchanged.

* The slot update moves from T16 to T17 and the negation of F from T17 to
  T18, where it runs beside the skid select. The add, rounding and clamp of
  the force move from T15 to T16, and the scaling's add is split over T13
  (low 20 bits) and T14 (high bits and rounding).
* The limits of the scaled term g are applied to the force at T16 instead of
  to g at T14. With g at ±(2^23 - 1) the force is 2^11 times the distance,
  clamped, so T16 takes it from the distance, and the compares move to T15
  beside the force multiply.
* The restraint term is subtracted at T7 and rounded at T11. The
  interpolation keeps the top three bits of each basis sum, and the basis
  saturation moves to T12, where the scaling reduces its 20 rows to five.
* The arrays of T5 and T12 and the product adds of T10 are modules of their
  own. The recoded t and tt and the force multiply's digits have two copies,
  each for one half of the multiplicand, the restraint flag, the basis top
  bits, the distance signs and g three, and the slot select four.
* ``stage_slack.py`` counts the slot registers, which run on the free clock,
  in T17.

Results
-------

Both columns come from the trial script on two threads to ``3_place.odb``,
read with ``stage_slack.py --placement --ideal-clocks`` (slow corner, func
mode, placement parasitics): main at 993b865 with the check as it was there,
and this branch at d4d6586. Each entry is the stage's worst
register-to-register setup slack.

======= ============= ============
stage   before (ps)   after (ps)
======= ============= ============
T2      250.4         233.2
T3      254.0         221.4
T4      278.0         248.7
T5      203.8         234.8
T6      321.5         317.8
T7      215.9         253.3
T8      318.4         340.4
T9      140.5         173.3
T10     174.0         306.1
T11     150.4         295.1
T12     172.6         284.1
T13     148.7         235.9
T14     184.6         214.8
T15     320.1         216.7
T16     220.8         295.4
T17     359.2         262.1
T18     415.6         300.4
spread  275.1         167.2
======= ============= ============

The spread misses 150 ps at placement. The worst stage is T9, whose
partial-product selects start on the recoded tt, and the best is T8, the
table read. In a module of its own the interpolation array raised T9 to
291 ps to 318 ps, and two such trials placed the tile with spreads of
135.1 ps (commit bacd32f) and 110.2 ps (bacd32f with one register for the
box and scaling digits and the squares back in ``pfe_tile_geometry``), but
the tile then took 64.9% and 64.5% of the core at global placement, above
the 64% that ``check_floorplan.py`` allows, and the array went back into
``pfe_tile_interp``. Between trials whose RTL differed elsewhere,
a stage of the same RTL moved by up to 47 ps at placement.

The trial went on through the clock tree and detailed routing (0 violations
left). ``stage_slack.py`` on ``5_route.odb``, with parasitics that it
extracted from the routed database, reads a spread of 175.8 ps, from T9 at
129.0 ps to T8 at 304.8 ps, against 247.2 ps from the final SPEF of run 013.
The routed tile still misses the 150 ps of the plan.

======= ============= ============
stage   run 013 (ps)  routed (ps)
======= ============= ============
T2      207.5         180.5
T3      198.6         197.8
T4      259.5         230.8
T5      167.3         188.4
T6      287.3         277.4
T7      161.3         223.6
T8      313.9         304.8
T9      109.8         129.0
T10     132.6         280.6
T11     126.2         269.9
T12     107.1         246.0
T13     154.1         207.9
T14     113.1         196.3
T15     274.9         205.0
T16     144.8         281.1
T17     354.2         169.5
T18     353.7         205.5
spread  247.2         175.8
======= ============= ============

Synthesis counts 42,412 cells (40,629 before) and 5,598 um² (5,375 um²), and
the tile has 5,007 registers (4,591). Placed, the logic cells take 62.3% of
the core against 59.6% before, and 62.6% at global placement against 60.0%.
Routed, they take 67.6% against 64.9% in run 013, below the ceiling of 70%.

What was not checked
--------------------

The routed tile was not filled, written to GDS or signed off, and the top
level was not built with it. The routed figures come from the check's own
extraction, not from a final SPEF as in run 013.

Three interpolation mutants survived the tile bench: a bit of
``t9_linear_rows`` stuck at 1, a rounding-tie bit stuck at 1 in
``pfe_tile_interp_round``, and one bit of a copy of the recoded tt stuck at 0
for the Coulomb basis. The bench therefore does not reach every partial
product of each half. The mutant bars still pass with 27 of 30 and 19 of 20
caught.
