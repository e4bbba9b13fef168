The top's congestion at its causes: repeaters off the tiles, owner banks spread
==============================================================================

What ran
--------

Run 027 left the placed top of its commit overflowing global routing by
9,970 edges (``tU``), and read the cause as the strips' capacity: each strip
carries its four tiles' outputs, 472 nets at its east end. These trials read
the overflowed edges by gcell and followed each hot net to its cells. All of
them start from ``tU4``'s synthesis (the RTL of commit 34e1d4d, which this
commit holds unchanged) on run 024's floorplan with run 021's tile views,
each in a build folder of its own:

* ``tW``: hard placement blockages over the gaps between tile columns. Not
  kept.
* ``tX``: each tile output and ``out_ready`` cut at a repeater at its strip's
  east end (commit 77a413a), placed and taken through the tree stage and the
  start of the global-route stage.
* ``tX2``: ``tX`` with tile columns 2 and 3 sending their outputs through
  the band instead. Not kept.
* ``tY``: ``tX`` with the owner banks flush with the core's east edge.
* ``tY2``: ``tX`` with each owner pair back to back, pins facing out
  (commit 9eccdad).
* ``tZ``: ``tY`` with the cells in the gaps between tile columns moved out
  after placement's design repair. Superseded by ``tZ3``.
* ``tZ3`` and ``tZ4``: ``tY`` and ``tY2`` with every cell on a tile row
  moved to the row's nearer edge after placement's design repair and after
  the tree (commit 8a7645c); ``tZ4`` is this commit's floorplan and flow.

Overflow figures are the quick global route of the placed top or of the
tree stage's database (M2 to M7, layer adjustment 0.25, ten congestion
iterations, two or four threads). Timing was read as in run 027.

The gaps between tile columns
-----------------------------

In ``tU`` the overflow below tile column 2 lay in 10 um bins around x = 230
to 250 um and 320 to 350 um, at y = 10 to 40 um, which are the gaps between
tile columns 1 and 2 and 2 and 3 where they meet the south strip; ``tV``
showed the same at the north strip, 627 overflowed edges in the gap between
columns 0 and 1. Of the 541 nets on those edges in ``tV``, 199 are tile 0's
outputs and 27 are scan inputs. Their cells tell why: placement's design
repair put 360 wire repeaters in the 4.5 um gap between columns 0 and 1 and
270 in the next one. A tile output's Steiner tree bends from the tile's pin
towards the scatter, so it runs down across the tiles, and the repair puts
its repeaters on that tree; those over a tile were pushed by legalization
into the nearest gap. The strips themselves were not full: the north
strip's cells fill 5.4% of it, and in ``tX`` the strips carry all 472
outputs at their east ends without a horizontal overflow.

Blocking the gaps (``tW``) failed in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 20 instances:
    [ERROR DPL-0036] Detailed placement failed.

because a repeater in the middle of a blocked gap lies more than the
legalizer's 100 rows from a legal site.

``tX`` cuts each of the 944 tile outputs and ``out_ready`` lines at a
repeater 3 um inside the array's east end in the tile's strip, so the net
from the pin runs straight along the strip. The placed top's overflow fell
from 9,970 to 1,746, and none is left in the strips or the gaps above them.
Sending tile columns 2 and 3 through the band instead (``tX2``, repeaters
under each pin) overflowed by 29,590 and was not kept.

The other gap users were nets from the west region's north and south ends
to the band (lane queue outputs): in ``tY`` 1,554 edges overflowed at the
south end of the gap between columns 0 and 1, on wire repeaters that stood
at x = 131 um, y = 187 to 243 um. After repair but before legalization those
repeaters stand over tile 0 (``wire39982`` at x = 115.9 um, y = 217.3 um).
The flow now moves every placed cell on a tile row, over a tile or in a gap,
straight to the nearer edge of the row, in the band or a strip, after
placement's design repair and again after the tree stage
(``flow/quena_pfe/clear_tile_rows.tcl``): 1,964 cells after the repair and
829 after the tree in ``tZ4``. ``tZ``, which moved only the 74 cells in the
gaps, left 562 overflowed edges there; ``tZ3`` and ``tZ4`` leave 23 and 20
in the 50 um bin.

The owner banks
---------------

After the tree, ``tX`` overflows by 11,658, about 10,000 of it in the east
region. Cell area in 6 um bins shows why: the owner pairs' logic columns
are 94% to 105% full beside the left macro's pins, the 19 um west of the
owner banks 50% to 100%, and the 9 um between the second pair column and
the core's east edge about 2%. The east region holds 61,000 cells after the
tree, 6,775 of them hold buffers (1,824 at gates in front of the owner
SRAMs and 946 at their write data, which need 50 ps of hold at every
corner).

Moving the owner banks flush with the core's east edge (``tY``) gives the
scatter that empty strip beside its inputs. Standing each pair back to back
with its pins facing out (``tY2``: xy upright, zc mirrored, 2.01 um apart,
about 20 um of logic west of the first pair column, 17.1 um between the
columns and 12.9 um east of the second) gives every SRAM a logic region of its own
instead of two SRAMs sharing one 12 um column.

.. list-table:: Quick global route, overflowed edges
   :header-rows: 1

   * - Trial
     - Placed
     - After the tree
     - East region after the tree
   * - ``tU`` (run 027)
     - 9,970
     - 21,862
     - about 7,500
   * - ``tX``
     - 1,746
     - 11,658
     - about 10,000
   * - ``tY``
     - 2,166
     - 9,299
     - about 4,100
   * - ``tY2``
     - 1,951
     - 6,965
     - about 2,700
   * - ``tZ3``
     - 803
     - 5,337
     - about 4,400
   * - ``tZ4``
     - 640
     - 3,873
     - about 3,300

The floorplan check
-------------------

On ``tZ3`` and ``tZ4`` the project's floorplan check fails at the band's cut
at 184.1 um (88% and 86% of the band's offered tracks, against 76% to 79% on
``tX``, ``tY`` and ``tY2``), because the repeaters moved off the tile rows
now stand in the band, so about 130 more nets have every pin in the band.
Global routing of the same placed tops overflows by 11 to 20 edges in the
band's 50 um bins around that cut. The check's M2 share of 0.5 is an
estimate that no run has measured, so its band figure and global routing now
disagree in the other direction from run 013 (75% with 68,609 overflowed
edges). The check stays as it is and fails on this commit's placed top,
which stops ``make top-place``; measuring the band's offered tracks from the
global route is open.

The global-route stage on ``tX``
--------------------------------

The stage was started on ``tX``'s tree stage, 8 threads. Its first route
overflowed by 11,845. The design repair that follows re-estimates every net
from the route: 18,000 of 117,914 nets in 12 minutes, with 101 nets
repaired, so about 80 minutes for the whole design, and it was stopped.
Started again without that repair, the setup repair began at -810.8 ps on
the dispatch's issue record of lane 7, whose route detours through the
overflowed band, where the tree stage's placement estimate read -80.0 ps::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -810.798 | -47897.1 | -120244.7 | 1745 | u_dispatch/g_issue\[7\].record\[117\]$_DFF_P_/D

It was stopped as well, since the route it repairs must first lose its
overflow.

The same stage without the design repair was then started on ``tZ4``, 6
threads. Its first route overflows by 3,896, and its setup repair starts at
-593.7 ps with 2,028 failing endpoints and -99.2 ns at ``scan_out[16]``, a
tile chain's output port, and stood at -374.4 ps after 130 of its
iterations when this record was written; the run was not taken to its end.

In ``tZ4`` what is left after the tree lies beside owner banks 1 and 5
(about 3,300 edges at x = 450 to 550 um, y = 50 to 150 um), where the
logic between the two pair columns fills 93% to 100% of its area next to
both SRAMs' pins, in the band's west end (about 340) and in the south strip
below tile column 2 (141).

Timing at the tree stage
------------------------

Slow corner, placement parasitics, clock wires on M5, every failing
endpoint grouped by register name, as in run 027:

.. list-table::
   :header-rows: 1

   * - Trial
     - Failing endpoints
     - Worst (ps)
     - TNS (ns)
     - Hold buffers
     - Worst class
   * - ``tU4`` (run 027)
     - 379
     - -79.3
     - -3.9
     - 12,081
     - tiles' ``out_ready``
   * - ``tX``
     - 332
     - -80.0
     - -5.0
     - 14,300
     - tiles' ``out_ready``
   * - ``tZ3``
     - 299
     - -83.3
     - -4.0
     - 12,246
     - scatter's bank pointers
   * - ``tZ4``
     - 641
     - -93.5
     - -9.5
     - 12,960
     - scatter's bank pointers

The scatter's bank pointers (-93.5 ps, 60 endpoints in ``tZ4``; -9.2 ps in
``tX``) are new with the owner banks moved and the cells cleared from the
tile rows, and were not read further. The tiles' ``out_ready`` (-90.8 ps),
the lane queues' write pointers (-57.6 ps) and the dispatch's issue records
(-48.9 ps) follow.

What was not run
----------------

No top of this commit was taken through the global-route stage's repair,
detailed routing or sign-off, since its global route still overflows after
the tree. The floorplan check's failure on this commit's placed top is open.
``tZ3``'s and ``tY``'s databases were not read for timing beyond the table.
The pictures are ``tZ4``'s placed top (``runs/quena_pfe_placed_028.png``)
and the horizontal use of its global route after the tree
(``runs/quena_pfe_grt_028_horizontal.png``).
