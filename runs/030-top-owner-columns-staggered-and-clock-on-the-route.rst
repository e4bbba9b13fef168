The owner columns staggered, and the clock on the global route
===============================================================

What ran
--------

Two trials take the synthesized top of run 029's ``tA`` (the RTL of commit
34e1d4d, run 021's tile views, the flow of commit 712c38c) from the floorplan
through placement and the tree stage again, with the east owner column moved
(``flow/quena_pfe/floorplan.tcl``):

* ``F1``: the east column 32.83 um higher than the west one, the block
  centred, so the west column moved 16.4 um south and the east one 16.4 um
  north;
* ``F2``: the west column where it was (y = 31.15 to 261.55 um) and the east
  column 28.08 um lower (y = 3.07 to 233.47 um), as far as the core allows
  (commit of this record).

Each was read as run 029 read ``tA``: the project's floorplan check and a
quick global route of the placed top, the tree stage's timing on placement
estimates (clock wires at M5's resistance), and a quick global route after
the tree (signals on M2 to M7, clock nets on M4 to M7, layer adjustment
0.25, ten congestion iterations) with timing at the slow corner on its
parasitics (``estimate_parasitics -global_routing``).

Three global routes of the clock tested where the tree's departure on the
route comes from: ``tA``'s clock nets routed alone; ``tA`` routed with
``-critical_nets_percentage 10``; and ``tA``'s signals routed after the
clock-only routes were read back (``read_global_route_segments``). A fourth
route of ``F1`` routed its clock nets first and its signals after them by
incremental routes. The flow's global-route stage ran on ``F2``.


The owner columns
-----------------

With both columns level, every SRAM of the west column's east side faced an
SRAM of the east column's west side across 17.1 um, and the logic between
them (the banks' adders and sum registers, the scatter's sent records and
place buffers, hold buffers, clock balance buffers) filled 90% to 100% of
that area in 4 um bins; 2,413 of the edges that ``tA``'s quick route
overflowed after the tree lay in x = 476 to 508 um, 1,670 of them vertical
(the route's report counts 3,026 in all; its per-edge list sums to 2,958). The 12.9 um
east of the east column stayed at about a third (33% in one 12 by 24 um
box). Staggered, each SRAM's pins face the 32 um gap between two pairs of
the other column.

===============================================  =========  ==========  =========
                                                 ``tA``     ``F1``      ``F2``
===============================================  =========  ==========  =========
east column, from the west column's height       level      +32.83 um   -28.08 um
quick global route of the placed top, overflow   640 [#]_   1,461       573
floorplan check, worst cut (184.1 um)            74%        75%         74%
hold buffers of the tree stage                   12,005     11,433      11,066
tree stage, worst slack (placement estimate)     -93.5 ps   -88.3 ps    -88.6 ps
tree stage, total negative slack                 -9.3 ns    -6.2 ns     -5.1 ns
tree stage, failing endpoints                    635        262         237
quick global route after the tree, overflow      3,026      1,240       708
of it east of the tiles (x from 445 um)          2,432      28          26
of it between the owner columns (484 to 500 um)  1,292      4           2
of it in the band's west end                     330        385         362
of it in the south strip (y below 20 um)         162        676         230
worst slack on the route's parasitics            -638.1 ps  -478.9 ps   -603.2 ps
total negative slack on the route                -116.3 ns  -131.8 ns   -87.0 ns
failing endpoints on the route                   1,821      3,000 [#]_  1,140
===============================================  =========  ==========  =========

.. [#] ``tA`` reused run 028's ``tZ4`` placement; its figures at placement
   are ``tZ4``'s.
.. [#] The report lists at most 3,000 endpoints, so ``F1`` has 3,000 or more.

``F1`` cleared the east region but moved the west column's lowest SRAM to
y = 14.7 um, in the way of the south strip's records into the scatter: the
cells below it filled 88% to 97%, and the strip's east end (x = 410 to
450 um, y below 20 um) overflowed by about 540 horizontal edges, against
about 5 in ``tA``. ``F2`` keeps the west column in place and moves only the
east one, so the export pins, which stood above and below the banks, now all
stand above them (y = 263.6 to 289.6 um). On ``F2`` the overflow after the
tree lies in the band's west end (about 360 edges, nets of the gather and
the dispatch), the south strip (about 230, the tiles' records) and the north
strip's east end (21).

The clock on the global route
-----------------------------

Run 029 found the clock about 200 ps later on the global route's parasitics
than the tree stage estimates. The staggered columns did not change that:
at the core clock's 488 register leaves the route less the estimate is
+131.0 to +403.1 ps in ``F2`` (mean 190.1 ps), +126.2 to +349.0 ps in ``F1``
and +116.2 to +292.2 ps in ``tA``. The cause is the route, not the estimate:

* ``tA``'s 5,364 clock nets routed alone (8 s, no overflow) give every core
  clock buffer its estimated arrival within -57.8 to +18.9 ps (mean -1.8 ps;
  leaves mean +2.2 ps). The M5 estimate of the tree stage is right for an
  undisturbed route.
* In the full route the tree's trunk detours. Its root chain stands in the
  band's west end at y = 145 um, where the band's horizontal tracks are full
  (run 029: M2 at 101%, M4 at 96% at the cut at 131.7 um): the net from
  ``wire46417`` through ``delaybuf_46_core_clk`` to ``clkbuf_0_core_clk``
  has its three pins on one row 90 um apart and 225 um of guides, 104 um of
  them on the vertical layers M5 and M7; ``clknet_0_core_clk`` spans 119 um
  and has 290 um. ``clkbuf_0_core_clk`` already arrives 63.3 ps late, and
  the first level's ``clkbuf_1_0_1_core_clk`` 137.8 ps.
* ``-critical_nets_percentage 10`` gave the same route (3,026 overflowed
  edges, clock guides 144,665 um against 131,526 um alone).
* ``tA``'s signals routed alone after the clock-only routes were read back:
  worst slack -493.2 ps, -47.4 ns. That route does not count the clock's
  tracks (its demand, 3,437,225, is the full route's less about the clock's),
  so it overstates the gain, but it bounds it: with the clock on its
  estimate, the signals' own detours still leave about -490 ps, against
  -93.5 ps on placement estimates.
* Clock first by incremental routes on ``F1``: after a one-iteration route
  of the whole design, every signal net was detached, the clock nets routed
  again (82 overflowed edges), and the signals attached and routed again
  incrementally, which took 34 seconds and left 32,462 overflowed edges: the
  incremental route does not negotiate a whole design's congestion. Not
  usable.

So the clock's departure and the signals' both come from the detours that
the band's west end and the strips force, and the tree stage cannot
anticipate them. What remains is the congestion there; a clock routed ahead
of the signals would need the global router to keep it, which none of the
commands tried does.

The global-route stage on ``F2``
--------------------------------

The flow's global-route stage ran on ``F2``'s tree-stage database (design
repair left out, as in the flow since commit a04d474; 8 threads). Its first
route overflowed by 702 edges. Its setup repair started at -593.7 ps with
1,271 failing endpoints (-21.5 ns at the worst startpoints, -71.5 ns at the
endpoints) and ended its 200 iterations at -327.7 ps with 352 (-13.0 ns and
-10.7 ns), held from the 100th iteration on at ``u_tile4/out_ready``: the
scatter's ready to the tile at the south row's west end, about 400 um along
the south strip, which the repair could not buffer any further (on ``tZ4``
in run 029: -593.7 to -374.4 ps, 2,028 to 824 endpoints, held at
``scan_out[16]``). Its hold repair then found 10,911 endpoints failing hold
(21,246 on ``tZ4``) at -118.7 ps and -313.5 ns; after about 2,330
iterations it stood at -89.5 ps and -299.7 ns, held at
``g_lane[0].u_lane_queue/count[2]``, and was stopped as not converging.

Not done
--------

No top of this commit was routed in detail or signed off. The tile was not
touched. The band's west end and the south strip still overflow after the
tree (``F2``: about 360 and 230 edges), and timing on the route's parasitics
still misses by about 600 ps.
