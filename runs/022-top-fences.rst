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
* ``fence_t6``: as ``fence_t5``, with three fences in the east region: the
  owner banks and export in the owner block, the scatter and ring node in
  the column west of it and in the corners above and below it. Placement
  only.
* ``fence_t7``: as ``fence_t5``, with the scatter and ring node in a fence of
  their own, the column west of the owner block widened to 26.14 um, and the
  owner banks and export in a fence from there to the east edge. Through
  the tree to global route.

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

Global route (``GRT-0096``, ten congestion iterations), placed and after the
tree:

======= ======== ======== ======== ======== ======== ======== ========
layer   020      t3       t4       t5       020      t3       t5
        placed   placed   placed   placed   tree     tree     tree
======= ======== ======== ======== ======== ======== ======== ========
M2      870      950      8,293    466      9,241    2,210    1,076
M3      11,598   2,978    8,384    1,598    49,639   4,667    5,271
M4      1,129    1,136    21,444   395      2,678    4,500    2,123
M5      4,224    951      5,099    520      12,062   1,697    3,011
M6      533      703      8,694    497      1,092    3,259    2,331
M7      762      272      2,961    233      3,031    677      1,380
total   19,116   6,990    54,875   3,709    77,743   17,010   15,192
======= ======== ======== ======== ======== ======== ======== ========

The tree stage inserted 10,023 hold buffers in ``fence_t3`` and 5,830 in
``fence_t5``. After the tree of ``fence_t3`` the remaining overflow lay in
the owner block's logic columns (M3) and the gaps between its pairs (M4),
and at the north strip's east end; with the wider gaps of ``fence_t5`` the
horizontal layers are nearly clear, and most of what is left is vertical in
the owner block's logic columns. There, 1,197 nets of the scatter alone have
a pin in the west column's logic column and run about 38 um vertically: in
one fence with the owner banks, global placement put scatter cells between
the banks' macros. Fencing the scatter apart did not keep it out: in
``fence_t6`` global placement put 4,532 of the scatter's cells (2,879 of
them the banks' record selects) inside the owner block, outside every box of
the scatter's fence but inside their bounding box, and the placed top
overflowed by 16,207, against 3,709 in ``fence_t5``. With one rectangle for
each (``fence_t7``) the scatter kept out of the block and the logic columns
cleared, but the placed top overflowed by 4,330, most of it on M3 in the
scatter's column. Its tree stage inserted only 17 hold buffers against 5,830
(``RSZ-0064``: unable to repair all hold checks within margin, 11,395
endpoints), and its global route after the tree read 7,434, so that figure
does not compare with ``fence_t5``'s. It does show where the overflow after
the tree comes from: with almost no hold buffers the tree stage added about
3,100 to the placed figure, with 5,830 of them ``fence_t5``'s added 11,500.
The floorplan keeps the one east fence of ``fence_t5``.

Of ``fence_t5``'s hold buffers, 6,624 drive flop D pins, 1,764 scan inputs
and 1,397 other logic (some buffers drive several loads), and about 850 sit
in each lane queue: the lane inputs have a minimum input delay of 0 at the
mean clock arrival, and each bit reaches six entry registers behind their
own clock gates. On run 023's tree (5,206 D pins and 1,825 scan inputs)
a lane bit's path at the fast corner, placement estimate, reads::

    487.5   clock network delay (propagated), the input's reference
    545.7   data arrival at g_lane[2].u_lane_queue/g_entry[1].entry[32]/D,
            through two hold buffers (one before the port buffer, one after it
            for all six entries)
    556.7   clock network delay at that register
    -22.1   slack (VIOLATED)

so the entry registers' gated clocks come about 69 ps after the inputs'
reference at the fast corner. A trial of the tree stage on the same
placement aimed the lane queues' entry gates 30 ps before the mean in the
balance (``CLOCK_EARLY_GROUPS``, not kept): the gates still ended about
40 ps from that aim, because no tree net near the west edge arrives earlier,
and the stage inserted 8,485 hold buffers against 8,501. The west region
needs an earlier tap of its own from the trunk.

Worst setup at global route, slow corner, without the stage's repair:

============== ================ ================ ==========================
trial          global-route RC  placement RC     worst endpoints
============== ================ ================ ==========================
``fence_t3``   -866.8 ps        -442.5 ps        lane credits, dispatch
                                                 gate enables, export,
                                                 owner sums, bank addresses
``fence_t5``   -790.8 ps        -461.5 ps        dispatch gate enables,
                                                 owner sums
============== ================ ================ ==========================

Total negative slack at global route was -1,240.8 ns (``fence_t3``) and
-1,031.5 ns (``fence_t5``). The owner sums' paths start at a bank's
``sum_valid`` through an INVx1 that drives 12 loads at 193 ps of slew and an
AND4x1 that drives 15 at 223 ps: the repair after the tree works on the
worst 5% of endpoints only, and the stage's own repair was off. The
dispatch's gated head registers arrive up to 168 ps after the mean of all
registers, and the lane queues' port registers at the west edge up to
128 ps after it with 321.5 ps of clock slew (``fence_t3``,
``scripts/reports/clock_groups.py``).

Pictures of ``fence_t5``: ``quena_pfe_placed_022.png`` (placed, coloured by
unit), ``quena_pfe_grt_022_horizontal.png`` and
``quena_pfe_grt_022_vertical.png`` (usage over capacity after the tree, of
M2, M4 and M6, and of M3, M5 and M7, by
``scripts/reports/congestion_image.py``).

Not checked
-----------

No trial went on to detailed route. A global route with the stage's repair
(``SKIP_INCREMENTAL_REPAIR=0``) ran on ``fence_t5``'s tree: the design
repair took 24 minutes and inserted 972 buffers on 466 slew and 2
capacitance violations, and the
incremental route after it had not finished after 45 minutes on four
threads, so its timing repair was not reached. The tile of run 021 and the
early sign-off of the fenced top were not run.
