Band demand at global route
===========================

What ran
--------

Run 013 ended global routing of the top with 68,609 overflowed edges and the
``top16`` trial of run 014 with 41,212, most of them in the band channels
beside the coefficient macros and in the macros' logic columns. The floorplan
check had read 75% at the worst cut of run 013: it took the raw tracks,
counted the band channels' M2 as free through-tracks and compared only the
whole cut.

Four top trials ran from synthesis on four threads, on the tile views of run
012 (build ``tile14``) and the present outline (528.39 by 289.98 um), each in
a build folder of its own, with::

    the Makefile's orfs call for quena_pfe with NUM_CORES=4,
    TILE_RESULTS=tile14/results/asap7/pfe_tile/base and the target
    BUILD/results/asap7/quena_pfe/base/5_1_grt.odb

* ``band_t1``, frozen RTL: the box lengths and coefficient writes cut at
  repeaters in the strips, the top's scan ports moved beside their chains'
  end flops on M7, the ``lane_credit`` and ``export_valid`` registers beside
  their pins, the core reset synchronizer at the die's middle, and the
  dispatch in an INCLUSIVE region. Placement only.
* ``band_t2``, as ``band_t1`` with the gather chain merged (commit 658382a)
  and without the region. Placement only.
* ``band_t3``, as ``band_t2`` with every lane-queue and dispatch cell east of
  the band's west end pulled into it. Placement only.
* ``band_t4``, as ``band_t2`` with the lane-queue cells east of the band's
  west end returned to the west region. To global route.

Findings
--------

Global placement holds neither the INCLUSIVE region nor a partial blockage.
In ``band_t1`` 1,891 of the dispatch's 9,638 cells lay outside its region. A
test placement of the frozen top with a blockage of ``-max_density 20`` over
one band channel placed it at 35.6% against 38.7% in the other channel. The
regions were dropped, and the flow moves cells after global placement where
it must.

In ``band_t2`` global placement had moved the queues of lanes 3 and 7 towards
their tiles in the band's north channel: 823 queue registers lay east of
130 um, and each of their records crossed the band from the pins to the
queue, back to the dispatch and out to the tile. Pulling every lane-queue and
dispatch cell into the band's west end (``band_t3``) crowded it, and
legalization spread the crowd east again: the band rose to 114% at 130 um.
``band_t4`` returns only the lane-queue cells east of the west end, into the
west region beside their lane's pins.

The floorplan check, now counting what global routing offers, fails the
frozen-RTL placement of ``top17`` at three cuts, and the table follows the
overflow that global routing found there.

Figures
-------

Band nets against the band's offered tracks (1,264 to 1,269 inside the
coefficient row), and all nets against the cut's (2,152 to 2,164 there), on
each placed top:

===================== =========== =========== =========== =========== ===========
cut                   ``top17``   ``band_t1`` ``band_t2`` ``band_t3`` ``band_t4``
===================== =========== =========== =========== =========== ===========
130.3 um, band        98%         93%         88%         114%        90%
182.2 um, band        106%        101%        96%         100%        94%
234.0 um, band        108%        97%         75%         77%         75%
285.8 um, band        78%         68%         71%         71%         71%
130.3 um, cut         72%         74%         71%         85%         72%
182.2 um, cut         81%         82%         80%         81%         78%
234.0 um, cut         87%         86%         70%         71%         70%
===================== =========== =========== =========== =========== ===========

Global route of ``band_t4`` (ten congestion iterations, as in the flow):

======= =========== =========== ===========
layer   run 013     ``top16``   ``band_t4``
======= =========== =========== ===========
M2      19,269      6,585       10,355
M3      3,303       11,152      56,989
M4      34,062      14,483      4,847
M5      461         3,325       14,348
M6      11,382      5,355       1,789
M7      132         312         3,032
total   68,609      41,212      91,360
======= =========== =========== ===========

The tool's own lines::

    [INFO GRT-0096] Final congestion report:
    M2             1746386        713827           40.87%             8 /  1 / 10355
    M3             2255189        917522           40.68%             1 / 11 / 56989
    M4             1748286        678627           38.82%             4 /  1 / 4847
    M5             1777326        516631           29.07%             1 /  8 / 14348
    M6             1242870        496483           39.95%             4 /  1 / 1789
    M7             1242346        118430            9.53%             0 /  4 / 3032
    Total         10012403       3441520           34.37%            18 / 26 / 91360

The horizontal overflow on M4 and M6, which the band's east-west demand
drives, fell by two thirds from ``top16``. The total rose, because the
vertical layers M3 and M5 overflowed instead. In the congestion report
8,717 of the overflowed vertical cells lie over the tile rows, most of them
in the 4.59 um gaps between tile columns and the tiles' unobstructed 1.08 um
edge margins, and 600 in the west region beside the band. A picture of M3,
M5 and M7 shows two hot spots: the gap between tile columns 2 and 3 over
both rows, where the tiles' outputs in the strips meet the scatter's entry
registers in the band's east end, and the west region beside the band,
where the 1,957 lane-queue cells returned from the band now sit in 27 um of
width. The horizontal picture (``quena_pfe_grt_018.png``) shows the band
channels under their capacity except the logic columns of pairs 1 and 2.

After the clock tree, repair left a worst setup slack of -285.6 ps, at the
enable of a clock gate of lane 7's queue, and inserted 15,703 hold buffers.
At global route, with the overflow in the parasitics, the worst setup slack
is -1,751.7 ps (TNS -2,554,250 ps) and the worst hold slack -505.9 ps, against
-854.9 ps and -327.1 ps in ``top16``; the worst paths were not examined.

The guides of ``band_t4`` (``scripts/reports/cut_usage.py``) give the
band's routed tracks at the cuts inside the coefficient row:

============ ====== ====== ====== ============== ===============
cut          M2     M4     M6     band nets      band overflow
============ ====== ====== ====== ============== ===============
130.5 um     382    454    401    1,217          0
182.4 um     341    338    569    1,230          6
234.3 um     269    265    451    1,005          0
============ ====== ====== ====== ============== ===============

Global routing carried 67% to 96% of the band's derated M2 tracks there
without M2 overflow in those columns, so the check's M2 share of one half is
a margin for the cells' pin access rather than a measured limit.

What is open
------------

* Zero overflow is not reached. The vertical overflow in the column gaps
  and in the west region is the next work: the scatter's entry registers
  belong beside the strips' east ends, and the returned lane-queue cells need
  the west region's full height or a wider region.
* The band still reads 90% and 94% at the cuts 130.3 and 182.2 um. There the
  dispatch's issue registers, the read stages and the lane queues' remaining
  head logic each carry a lane's record across the cut, so some records still
  cross the band's west part twice.
* The band's density is not capped. Global placement holds neither a partial
  blockage nor a region, and the band's own wiring is counted only as the
  short nets that cross a cut; no blockage pattern was tried.
* The outline stays at 528.39 by 289.98 um: no tile LEF at 100.44 um existed
  during the trials (it appeared as they ended). The floorplan derives the column pitch from the tile
  (104.976 um for a 100.44 um tile, 4.54 um gaps), so the move needs only
  ``DIE_AREA = 0 0 533.79 292.68`` and ``CORE_AREA = 1.08 1.08 532.71 291.60``.
* ``lane_credit`` and ``export_valid`` were not timed at placement in these
  trials, so the gain of their placed registers is unmeasured. After the
  tree the worst setup slack is -285.6 ps at lane 7's queue clock gate, which
  the returned queue cells lengthened, and timing at global route is far
  worse than ``top16``'s.
* The floorplan check is not run on the placed top in CI, whose flow stops at
  the top's synthesis.

