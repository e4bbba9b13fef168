The register groups balanced on the route, and a setup-only global-route stage
==============================================================================

What ran
--------

Every trial starts from run 030's ``F2`` tree-stage database (the RTL of
commit 34e1d4d, run 021's tile views, the floorplan of commit bdc1e25), as
in run 031.

* ``bor``: the quick global route of run 031's ``ra`` (signals on M2 to M7,
  clock nets on M4 to M7, layer adjustment 0.25, ten congestion iterations,
  ``-resistance_aware``, 8 threads), timed at the slow and fast corners with
  the project's constraints read again on its parasitics; then
  ``balance_register_groups_on_route core_clk`` (``flow/common/clock_branches.tcl``),
  which balances every register group to the mean clock arrival on that
  route's own parasitics, routes again incrementally after each of its two
  passes, and the same timing once more.
* ``H``: the flow's global-route stage on ``F2`` with its setup repair
  only (``GLOBAL_ROUTE_HOLD_REPAIR = 0``), 8 threads, then the flow's
  detailed route on its database.
* ``eco``: on run 021's routed tile, a hold repair on extracted parasitics
  (``extract_parasitics`` with the platform's ``rcx_patterns.rules``,
  25 ps margin), detailed placement, an incremental global route, and
  ``detailed_route`` again, 4 threads, to see whether the detailed router
  keeps the routes that it finds.

The register groups balanced on the route (``bor``)
---------------------------------------------------

Run 031 found the tree's balance lost on the route: a lane queue's gated
branch 76 ps after the mean at the fast corner, a gather gate 148 ps after
its scan neighbour's. ``bor`` balances again on the route itself. The
clock buffers are taken out of timing repair's reach again afterwards.

=======================================  ==========  ==========
quick global route of ``F2``             before      after
=======================================  ==========  ==========
setup, worst slack (slow corner)         -262.7 ps   -395.0 ps
setup, total negative slack              -53.5 ns    -135.6 ns
endpoints failing setup                  1,023       2,663
hold, worst slack (both corners)         -92.4 ps    -333.5 ps
endpoints failing hold, slow corner      154         1,222
endpoints failing hold, fast corner      6,631       6,679
within 15 ps of failing hold, fast       8,502       10,569
=======================================  ==========  ==========

The balance's log lines::

    Clock balance on the route: 20478 registers of core_clk, 173 clock gates, 3510 ungated registers
    Clock balance: 398 leaves of ungated registers, 3 of them new
    Clock balance: 787 groups moved, 1479 idle buffers removed, 2427 buffers added
    Clock balance: route estimate, mean 753 ps, farthest register 402 ps from it

Each move reached its aim within 10 ps on the route it was measured on,
yet after the incremental route of the new buffers the farthest register
stands 402 ps from the mean. The moves hang groups on trunk nets and add
delay chains in series, which change the loads and the routes of the very
nets that the other groups' aims were read from, and the pass after cannot
catch up. This is the second balance on the route that missed (the first,
at the tree stage, run 029's ``tC``, left a register 207 ps from the mean).
The code stays in the flow behind ``CLOCK_BALANCE_GLOBAL_ROUTE``, which is
off.

The global-route stage with setup repair only (``H``)
-----------------------------------------------------

The stage ran 22 min 21 s (pin access 269 s, first route 513 s, setup
repair 323 s). Its setup repair's 1,248 progress rows are the same as
``G``'s in run 031, row for row; its first and last::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
              | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -254.342 |   -16892.3 |   -42806.6 |   1232 | u_dispatch/bank_address\[89\]$_DFF_P_/D
        final |       56 |     717 |      222 |      4 |    49 |    +0.0% |  -74.395 |   -10546.1 |    -2588.5 |    222 | u_tile7/in_coeff[20]

The stage's report after its last
incremental route (``5_1_grt.json``):

================================================  ============
``H`` after the global-route stage                figure
================================================  ============
overflowed edges                                  671
setup, worst slack                                -74.4 ps
setup, total negative slack                       -2.62 ns
endpoints failing setup                           122
hold, worst slack                                 -96.4 ps
hold, total negative slack                        -78.1 ns
endpoints failing hold (both corners)             6,354
pins over their slew limit                        641
================================================  ============

The 641 slew violations are on nets that the design repair, left out at this
stage since run 029, would have buffered; sign-off's electrical check judges
them on the routed top.

Detailed route of ``H``
-----------------------

The flow's detailed route of ``H``'s ``5_1_grt.odb`` (stock iterations, 8
threads) ran 1 h 30 min 52 s with a peak of 28.8 GB and converged, the
first detailed route of the top that did (``quena_pfe_routed_032.png``)::

    iteration     0       1       2       3    4    5   6   8 to 52   53 to 60
    violations    56,143  12,778  11,068  974  199  35  17  2         1
    run 025 tEd   50,628  11,854  10,763  1,941  843  557  418  (stopped)

The one violation left is an M6 short between tile 7's obstruction and
``net42988`` at (443.13, 106.94) um, the net of ``u_tile4/out_ready`` that
run 031 found with 367 um of guides for a span of 122 um. The antenna check
after the route finds 0 net and 0 pin violations. The route has 1,993,305 um
of wire (M2 400,165, M3 543,615, M4 387,985, M5 291,958, M6 256,678, M7
112,901) and 1,561,258 vias.

Timed on the routed top (``extract_parasitics`` with the platform's
``rcx_patterns.rules``, written and read back as SPEF, the project's
constraints read again; 1,605 drivers stay unannotated):

======================================  ==============  ==============
routed ``H``                            slow corner     fast corner
======================================  ==============  ==============
setup, worst slack                      -144.8 ps       met
setup, total negative slack             -9.53 ns        0
endpoints failing setup                 343             0
hold, worst slack                       -119.4 ps       -106.3 ps
endpoints failing hold                  223             6,816
======================================  ==============  ==============

The worst setup path ends at ``u_gather/g_bank[10].write_here``, as on
run 031's quick route; the failing setup endpoints are mostly the dispatch's
issue records (111), the scatter's bank pointers (44) and the tiles'
coefficient inputs (81 in tiles 0, 3 and 7). Both worst hold endpoints are
the gather's scan input of run 031.

The lane entries' window on ``H``
---------------------------------

Timed on ``H``'s database (the project's constraints read again, global-route
parasitics), 5,412 of the 6,096 lane-entry inputs fail hold at the fast
corner (worst -30.0 ps, median -10.5 ps), while their setup slack at the
slow corner is 10.7 ps at least and 41.3 ps at the median. The hold repair
has little room there, and on this database it inserted and took out
buffers by turns: from 52,495 endpoints inside a 40 ps margin on placement
estimates it had 1,007 buffers after 35,000 iterations and 64 after 39,330,
with the worst at a lane entry, and was stopped.

The window is lost to the clock, and differently at each corner. The port
budgets count from the reference register that the constraints pick on the
route (``u_scatter/delivered[62]``), which hangs on the ungated registers'
tree, 17 buffers deep with long wires; a lane entry hangs on the gated
tree through its lane's clock gate and three branch buffers::

    clock arrival                                   fast      slow
    u_scatter/delivered[62] (reference)             402.2 ps  678.9 ps
    g_lane[4].u_lane_queue/g_entry[1].entry[5]      477.2 ps  611.0 ps
    lane entry from the reference                   +75.0 ps  -67.9 ps

So the same register is 75 ps late for hold at the fast corner and 68 ps
early for setup at the slow one, against the 609.4 ps and 0 ps input delays
of ``lane_data``. The tree stage balances at the slow corner only. A balance
of the groups at both corners, or port registers and reference on trees of
the same build, is what the lane entries need; neither was tried here.

The detailed route after a repair (``eco``)
-------------------------------------------

On the routed tile the hold repair at a 25 ps margin on extracted
parasitics found 125 endpoints and met them all; detailed placement and the
incremental global route (249 nets) took 4 s. ``detailed_route`` then
assigned tracks to every guide of the tile again (187,513 vertical and
127,404 horizontal wires) and started its 0th iteration over the whole
tile, with 237 ``marker bloat`` warnings; after 14 minutes it had not ended
that iteration (the tile's own 0th iteration took 12 min 44 s) and was
stopped. In this OpenROAD the detailed router does not keep the routes that
it finds, so an ECO stage of the form "repair, then route again" costs a
whole detailed route of the top (about 1 h 37 min for seven iterations in
run 025). No ECO stage was added to the flow.

Not done
--------

No top of this commit was signed off.
The fast-corner hold of the lane entries stays open, with its cause above;
the balance on the route was not kept. ``H``'s routed top keeps the hold
that its global-route stage left, since that stage repaired setup only, so
it is not a sign-off database, and its short at tile 7 was not mended. The tile was not
touched.
