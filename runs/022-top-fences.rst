Fences for the top's west and east regions
==========================================

What ran
--------

Run 020 ended global routing of the top with 77,743 overflowed edges, most of
them on M3 and M5 beside the scatter's entry registers, which global
placement had spread through both strips over tile columns 2 and 3 and the
band's east end. Run 018 had found that global placement holds neither an
INCLUSIVE region nor a partial blockage. A test placement of run 020's
database with an EXCLUSIVE region around the east region placed every
scatter cell inside it, so the floorplan now fences the lane queues into the
west region and the scatter, owner banks and export into the east region,
and the flow lifts both fences once global placement is done.

Every trial started from run 020's synthesis (top RTL unchanged since then)
on run 016's tile views, on four threads, each in a build folder of its own,
with the Makefile's orfs call for quena_pfe and its steps from the
floorplan (``fence_t2``, ``fence_t4``, ``fence_t5``) or from global
placement (``fence_t3``) to global route::

    the Makefile's orfs call for quena_pfe with NUM_CORES=4,
    TILE_RESULTS=tileflow_b/results/asap7/pfe_tile/base,
    SKIP_INCREMENTAL_REPAIR=1 at global route

Global route ran without its repair in every trial, so that the overflow
compares with run 020's and its global route ends in useful time. To judge
placement alone, each placed database was also routed globally before the
tree with the same layer adjustment and congestion iterations (called
"placed" below).

* ``fence_t2``: both fences. Placement only.
* ``fence_t3``: as ``fence_t2``, with timing-driven placement keeping none of
  its buffers (``GPL_KEEP_OVERFLOW = 0``). Through the tree to global route.
* ``fence_t4``: as ``fence_t3``, with the ring node and ring reset in the east
  fence, and the box-length repeater of tile column 3 in the band. Placement
  only.
* ``fence_t5``: as ``fence_t4``, with the owner pairs 11.88 um apart
  vertically in place of 4.32 um. Through the tree to global route.

Findings
--------

In ``fence_t2`` every fenced cell stood inside its fence after global
placement, but the owner banks' and the scatter's cells then reached from
x = 336 um to the east edge. Timing-driven placement keeps the buffers of
its last iteration, and a buffer that it adds joins no group, so the placer
put buffers of nets inside an owner bank up to 130 um west of the east
region (455 of owner bank 1's cells). With ``GPL_KEEP_OVERFLOW = 0`` no
buffer is kept, the design repair after placement buffers the nets with the
fences already lifted, and in ``fence_t3`` the 10th to 90th percentile of
the scatter's cells lies between x = 447.7 and 476.3 um.

Nets across the vertical cuts of the placed top, by where their pins lie
(``north``: all in the north strip and tile row, ``band``: all in the band):

======== ============ ============ ============ ============
cut (um) north, 020   north, t3    band, 020    band, t3
======== ============ ============ ============ ============
184.1    244          250          1,137        1,052
289.1    341          363          859          818
341.6    342          500          692          520
394.1    219          460          952          359
443.3    236          518          989          160
======== ============ ============ ============ ============

The band east of the coefficient row is nearly empty now, and the strips
carry the tiles' outputs to the east region: at the cut in tile column 3
each strip carries about 400 nets, about 350 of them the outputs of three
tiles, against about 450 tracks that the floorplan check counts in a strip.
In ``fence_t4`` the ring node's move took the north strip at that cut from
460 to 409 nets, but the owner pairs' 4.32 um gaps then overflowed on M4
(placed: 54,875, with 21,444 on M4), from the scatter's and export's nets
that cross the owner block.

Figures
-------

Global route (``GRT-0096``, ten congestion iterations):

======= ============ ============ ========== ========== ==========
layer   020 (tree)   020 placed   t3 placed  t3 (tree)  t5 (tree)
======= ============ ============ ========== ========== ==========
M2      9,241        870          950        2,210
M3      49,639       11,598       2,978      4,667
M4      2,678        1,129        1,136      4,500
M5      12,062       4,224        951        1,697
M6      1,092        533          703        3,259
M7      3,031        762          272        677
total   77,743       19,116       6,990      17,010
======= ============ ============ ========== ========== ==========

After the tree of ``fence_t3`` the remaining overflow lies in the owner
block's logic columns (M3) and the gaps between its pairs (M4), where the
tree stage's 10,023 hold buffers joined the banks' adders, and at the north
strip's east end. Worst setup at global route in ``fence_t3`` is -866.8 ps
(total -1,240.8 ns) on the global-route estimate, and -442.5 ps on the
placement estimate, spread over the lane credits, the dispatch's clock-gate
enables, the export, the owner banks' sums and the coefficient banks'
addresses; the stage's repair was off.

Not checked
-----------

No trial went on to detailed route. The repair at global route, the tile of
run 021 and the early sign-off of the fenced top were not run.
