Tile outline and register copies
================================

What ran
--------

The locked limits now give the tile an outline goal of 9,886 to 10,290 um²,
around the 100.44 um square at which the frozen RTL's placed scan netlist
fills 58% of the core. Commit 31b39ca sets that outline, and the tile was
built from synthesis to GDS and its three corner views in build folder
``tileflow_b`` on four threads, by the Makefile's tile targets, one corner
view a session. The flow's stages took 70 minutes, 52 of them in detailed
routing.

The tile's sign-off ran on that build with ``--record`` at commit 9841504,
and then the own checks ``utilization.py``, ``fanout.py`` and
``stage_slack.py``. The ``rtl`` check alone ran on copies of the routed
databases of runs 013 and 016 to find what keeps ``rtl`` open.

Outline
-------

The die is 100.44 um square and the core 1.08 um inside each edge. The core
is 98.28 um, exactly 1,820 sites of 0.054 um and 364 rows of 0.27 um, so it
starts and ends on the site and row grid. The floorplan scripts derive pins
and straps from the core, and still meet their rules::

    [INFO IFP-0001] Added 364 rows of 1820 site asap7sc7p5t.
    Tile pins: 252 on the south edge over 1589 free M5 tracks and 118 on the north edge over 1225
    Inner M5 straps: 72 shortened to start at 6.615 um, 3096 shapes removed below

No pin lies within the M5 spacing of a strap. The grid has 19 M6 strap pairs,
one more than before, and the drop analysis now takes a row of source points
on the new pair as well (90 points a rail). The floorplan check passes at
placement (``FLOORPLAN CHECK PASS: pfe_tile``, 12 chains of at most 380
flops).

Register copies
---------------

The ``rtl`` check stays open on its random runs. Its ``points.txt`` lists
what is not proved, and it holds only two points, both high bits of
carry-save rows of squares::

    undecided registers u_geometry.t5_rows[101]
    undecided registers u_table.t7_square_rows[47]

Nothing at ``u_table``'s T8 registers is unproved (``4837 of 4839 registers'
next states proved equal to the RTL``). Because the proof is incomplete, the
check falls back on 64 random runs, and these report the T8 registers that
read the segment copies::

    fail random: 79 differences from the RTL in 64 random runs of 20000 cycles:
    u_table.t8_c0[11] in cycle 0, u_table.t8_c0[1] in cycle 0, ...

Each netlist register starts the random runs from a random value, and an RTL
register follows the netlist register that its name pairs with it. A name
pairs one register on each side, so the RTL's segment register follows the
original, and each of the flow's 36 copies starts from another value. The
segment register has no reset, so in the RTL it is X until its stage loads
it, and by the check's own rule an X of the RTL matches either value. The
copies keep their originals' names with the suffix ``_clone1``, and their
master, data, scan input, scan enable and clock. To test whether a name
would help, the copies were renamed, and to test whether they are the whole
cause, they were merged into their originals in a copy of the database:

============================================ ========== ==========
``rtl`` random runs, differences             run 013    run 016
============================================ ========== ==========
as built, copies named ``..._clone1``        80         79
copies named ``...$_DFF_P__1``               80         79
copies merged into their originals           0          0
============================================ ========== ==========

With the copies merged, the same layouts pass (``pass random: 0 differences
from the RTL in 64 random runs of 20000 cycles``), with the same two points
undecided. No name serves, and the fanout limit of 64 needs the copies, so
the flow keeps them. The row ``pfe_tile:rtl:random`` stays in
``signoff/pending`` as a ``tool:`` row, now with this evidence.

Results
-------

Sign-off (``016/pfe_tile_signoff.txt``)::

    SIGNOFF OPEN pfe_tile (not signed off): 26 passed; open: rtl; not applicable:
    frozen, macros, antenna, rebuilt, levels, faults, record

``goals`` now has a goal to judge, and passes (``die_area_um2/max: 10088 (at
most 10290)``).

========================================== ================== ==================
figure                                     run 013, 99.09 um  run 016, 100.44 um
========================================== ================== ==================
die area                                   9,818.8 um²        10,088.2 um²
logic cells over core, placed              59.6%              58.0%
logic cells over core, routed              64.9% (run 012)    63.1%
setup WNS, SS, func                        +24.7 ps           +22.5 ps
hold WNS, FF                               +9.5 ps            +7.5 ps
clock skew, latency                        45.4 ps, 281 ps    45.1 ps, 283 ps
static drop                                0.46%              0.38%
power, stream workload                     34.35 mW           34.20 mW
wire length                                154,328 um         152,956 um
router violations, DRC                     0, 0               0, 0
worst fanout through buffers               57                 58
stage slack spread                         247.2 ps           270.3 ps
sign-off                                   OPEN, 25 pass      OPEN, 26 pass
========================================== ================== ==================

Own checks (``016/pfe_tile_checks.txt``): utilization (63.1%) and fanout (58
loads) pass. The stage balance fails with a spread of 270.3 ps, T9 at
83.6 ps and T17 at 353.8 ps, which waits for the stage rebalance in the
tile's RTL.

Not checked
-----------

The top was not run on the new tile. Its floorplan takes the tile's size from
this LEF, and the drop analysis's source points along the M6 pins follow the
M7 straps over the present top's west tile column, so they move with the
top's new floorplan.
