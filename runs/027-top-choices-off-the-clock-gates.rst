The top's choices off the clock gates: payload stage, two head places, chain order
==================================================================================

What ran
--------

After run 026 the worst classes at the top's tree stage were clock gates whose
enables the same cycle's choice decided: the scatter's places (-324.3 ps), the
lane queues' head-record gates (-244.3 ps) and the export's places (-187.0 ps),
with each gate's clock about 200 ps ahead of its registers. The lane queues'
counts, credits and pointers hung on the dispatch's choice too (-237.8 ps), and
the global-route stage's hold repair had stopped at a scan input. These trials
ran on run 026's ``tM`` placement or were synthesized again on its floorplan,
all with run 021's tile views, each in a build folder of its own:

* ``tP``: ``tM``'s placement, tree stage with every clock gate copied at the
  leaves of its branch (below). Not kept.
* ``tR``: ``tM``'s placement, tree stage with the scan chains put in order by
  clock leaf after the tree (commit d14fa43).
* ``tS``: the RTL and flow of commit 7968994 (the scatter's payload stage, two
  head places per lane, the registered drain end, 35 chains), synthesized,
  placed and taken through the tree stage.
* ``tS2``: ``tS``'s floorplan, global placement without timing-driven mode,
  placed and taken through the tree stage.
* ``tS3``: ``tS``'s placement, tree stage with up to eight delay buffers in
  series in the balance (commit 34e1d4d).
* ``tT``: commit 0215fac (``tS`` and the export's places as a ring),
  synthesized, placed and taken through the tree stage.
* ``tU``: commit 34e1d4d, every change of this run (``tT``, the scatter's and
  the dispatch's choices in fewer levels, the balance of ``tS3``),
  synthesized, placed and taken through the tree stage; its global-route
  stage was started (below).
* ``tU2``: ``tU``'s floorplan, global placement without timing-driven mode,
  placed and taken through the tree stage.
* ``tV``: ``tU``'s floorplan, placed again with the coefficient writes left
  where global placement puts them (no registers and no repeaters in the
  south strip), to the placed top's global route only. Not kept.
* ``tU4``: ``tU``'s placement, tree stage with the balance's candidates of
  commit c0c0946 (below); this commit's flow. (``tU3``, with nets up to
  200 um away in the balance, left the farthest register where it was and
  was stopped.)

Paths were read at the slow corner with placement parasitics and the
propagated clock (clock wires on M5, every failing endpoint grouped by
register name), as in run 026, unless a stage's own log is quoted.

Clock gates at the leaves (``tP``, not kept)
--------------------------------------------

Each gate's branch was built with copies of the gate (``ICGx2`` LVT) at its
leaves of at most 12 registers and the branch's buffers above them, so that a
gate's clock comes only the gate's own delay ahead of its registers. The
balance held (125 ps farthest with the platform's wires, 92 ps on M5), and the
gates' clocks came about 100 ps ahead instead of 200 ps, but each enable now
reached 16 to 33 copies through a tree, and the ``ICGx2`` takes 52.6 ps of
setup at the slow corner::

    u_scatter/g_buffer[4].g_place[1].u_gate.u_icg_clone32/ENA
      clock network delay (propagated)     498.9   (registers about 600)
      library setup time                   -52.6

.. list-table:: Tree stage, ``tM`` (run 026) against ``tP``
   :header-rows: 1
   :widths: 46 18 18

   * - Class
     - ``tM``, ps
     - ``tP``, ps
   * - Scatter place gates
     - -324.3 (35)
     - -263.3 (311)
   * - Lane queue head-record gates
     - -244.3 (12)
     - -196.1 (131)
   * - Export place gates
     - -187.0 (6)
     - -188.8 (64)
   * - Dispatch head gates
     - -118.3 (8)
     - -25.5 (8)
   * - Failing endpoints, TNS
     - 1,141, -75.3 ns
     - 1,616, -144.0 ns

The worst gate gained 61 ps and the export's gates, whose enable comes from
``export_ready`` at 45% of the period, none, while 1,952 gate copies doubled
the TNS. The RTL changes below take the enables off the choices instead, so
the flow keeps one gate for each 60 um part.

Scan chains in order by clock leaf (``tR``, kept)
-------------------------------------------------

The chains are stitched after global placement, before the tree's leaves
exist, so two neighbours on a chain often hung on different leaves and their
shift path carried the leaves' skew. After the balance each chain now keeps
its flops and its end flops (the ports stand beside them) and takes them leaf
by leaf, the nearest leaf and the nearest flop next::

    Scan reorder: 31 chains, 13736 scan inputs moved, 565 idle repeaters removed,
      clock leaf changes along the chains 7014 -> 2752

.. list-table:: Tree stage, ``tM`` against ``tR``
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - ``tM``
     - ``tR``
   * - Hold buffers of the stage's repair
     - 11,408
     - 10,629
   * - Worst hold after the repair
     - -37.9 ps
     - -37.6 ps
   * - Failing setup endpoints, worst, TNS
     - 1,141, -324.3 ps, -75.3 ns
     - 1,117, -314.0 ps, -72.6 ns

The project's floorplan check traces every chain of ``tR``'s database after
the tree from its ``scan_in`` to its ``scan_out``: 127 chains hold all 18,292
scan flops. Most hold buffers left serve the lane inputs, whose minimum input
delay is 0 at the mean clock: 1,025 before the input buffers, 867 chained
behind them and 804 at the lane queues' entries, against 658 at scan inputs.

The RTL changes
---------------

Each change was checked with the top's bench, coverage, mutants (survivor 90
only, as before) and the four-state check, on its own branch and again after
the merge (commit c24c450).

The scatter's payload stage (commit b438363). The choice now reads only the
places' valid bits and a 3-bit owner-bank register of each place. The records
themselves (a copy of the entry, place 0 and place 1) follow the control one
cycle behind and load under the registered fire, load, place-0 select and
send, so every payload gate's enable and the sent record's select come from
registers. A pair's owner-bank write moves from edge 27 to edge 28 of the 28
allowed. The scatter grows by 1,024 flops.

Two head places per lane (commit 5182727). A record is taken from the lane
queue on registers and the queue's own count only: the run state, the lane's
end of step, an end-of-step-taken register and fewer than two places full.
The choice sees the place under a read-pointer register. So the lane queue's
count, read pointer, credits, ``lane_credit`` and head-record gates leave the
choice. One record a cycle still moves through a lane with one place full,
and the membrane workload's figures and its 1,938 conflicts are unchanged.
The lane queues grow by 928 flops and the dispatch by 160.

The drain end registered beside its source (commit b03b93e), so
``export_ready`` no longer crosses the die into ``step_done``.

The export's places as a ring (commit 946ce8b). Each place loads only when a
word arrives, at a write pointer, and a read-pointer register selects the
place that drives ``export_data``, so ``export_ready`` reaches no clock gate.
The export's behaviour at its ports is unchanged.

The scatter's choice in fewer levels (commit fb2f15c). The places' owner
banks are one-hot and each bank's round-robin pointer is a mask of the tiles
at or after it, so the request, the win and the accept are AND-OR terms and no
shifter sits in the loop. On ideal wires the loop gains 35 to 60 ps
(``bank_pointer`` 14 to 13 levels, ``delivered`` 14 to 12).

The dispatch's bank choice in fewer levels (commit 0804939). Each head place
also holds its bank as a one-hot select, and each bank picks its winner from
those selects and its own pointer at once (``bank_read`` 12 to 5 logic levels,
``bank_address`` 12 to 9, on ideal wires). Two mutants of the new logic
survived the bench; the load_stopped case now meets every bank with unequal
groups of lanes and idle cycles between visits, and counts its conflicts
exactly (193), which catches both (commit 689904b).

35 chains (commit d8c9b6d). The top's own ``core_clk`` scan flops grow to
20,072, more than 30 chains of 600 hold, so the top has 35 chains of its own
on ``core_clk`` (ports 96 to 130) and its ``ring_clk`` chain on port 131::

    Scan stitching: core_clk has 20072 scan flops in 35 chains of up to 574

With the two choice changes (``tU``) the top has 20,454 such flops, in 35 chains
of at most 585.

The tree stage of ``tS``
------------------------

``tS`` has this commit's RTL up to commit 7968994 and the scan order above.
The project's floorplan check passes on its placed top (79% of the band's
offered tracks at the cut at x = 184.1 um, 77% in ``tM``). After the tree the
choices no longer end at clock gates, and every class of run 026 that this
pass aimed at has left the list or shrunk::

    class                                            count   worst ps      TNS ps
    u_scatter/bank_pointer                             19     -158.6      -841.6
    u_gather/g_bank[*].write_here                       4     -135.2      -450.0
    g_owner[*].u_owner_bank/sum_word                   29     -130.2     -1671.9
    u_dispatch/bank_address                           113     -128.5     -7846.9
    u_dispatch/bank_upper                             103     -113.7     -3353.2
    u_dispatch/bank_read                               14     -112.2      -763.5
    u_export/g_place[*].u_gate (and copies)             3     -109.3      -213.5
    u_scatter/delivered                                26     -105.9     -1022.9
    ...
    total 614 failing endpoints, wns -158.55 ps, tns -26.08 ns

.. list-table:: Tree stage, slow corner, placement estimate with clock wires on M5
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - ``tM`` (run 026), ps
     - ``tR``, ps
     - ``tS``, ps
   * - Scatter place gates
     - -324.3
     - -314.0
     - gone
   * - Scatter sent records
     - -167.0
     - -172.7
     - gone
   * - Lane queue head-record gates
     - -244.3
     - -266.0
     - gone
   * - Lane credits, credits owed
     - -237.8, -182.0
     - -255.7, -200.2
     - gone, -55.3
   * - Lane queue counts, read pointers
     - -203.5, -164.9
     - -225.2, -182.8
     - -74.6, gone
   * - Dispatch step_done
     - -190.9
     - -190.5
     - gone
   * - Export place gates
     - -187.0
     - -187.4
     - -109.3
   * - Dispatch bank addresses
     - -174.3
     - -178.2
     - -128.5
   * - Scatter bank pointers, delivered
     - -178.3, -171.7
     - -162.5, -155.8
     - -158.6, -105.9
   * - Tiles' out_ready
     - -153.2
     - -153.1
     - -72.4
   * - Failing endpoints, worst, TNS
     - 1,141, -324.3, -75.3 ns
     - 1,117, -314.0, -72.6 ns
     - 614, -158.6, -26.1 ns

The stage's own repair log reads ``worst slack max -158.54`` and ``worst
slack min -40.00`` (an owner bank's SRAM write data), with 11,935 hold
buffers.

The tree stage of ``tU``
------------------------

With every change of this run the tree stage reads 476 failing endpoints,
-71.9 ps and -6.3 ns, against 1,141, -324.3 ps and -75.3 ns in run 026's
``tM``::

    class                                            count   worst ps      TNS ps
    u_tile#/out_ready                                   3      -71.9      -137.1
    u_dispatch/head_valid                               4      -50.7      -113.7
    g_owner[*].u_owner_bank/sum_word                   15      -48.2      -303.7
    g_owner[*].u_owner_bank SRAM inputs                18      -42.2      -495.3
    u_dispatch/full                                     3      -41.0       -85.0
    g_lane[*].u_lane_queue/count                       20      -40.2      -360.5
    u_dispatch/bank_address                             8      -38.6      -145.1
    u_dispatch/g_issue[*].record                       18      -35.8      -254.7
    g_lane[*].u_lane_queue entries (lane_data)        210      -27.1     -2193.4
    ...
    total 476 failing endpoints, wns -71.88 ps, tns -6.32 ns

.. list-table:: Tree stage of each trial, slow corner, placement estimate with clock wires on M5
   :header-rows: 1
   :widths: 14 32 14 14 14 12

   * - Trial
     - Contents
     - Failing, worst ps, TNS ns
     - Hold buffers, worst hold ps
     - Placed overflow
     - Band at 184.1 um
   * - ``tM`` (026)
     - run 026's commit
     - 1,141, -324.3, -75.3
     - 11,408, -37.9
     - 2,193
     - 77%
   * - ``tS``
     - payload stage, two head places
     - 614, -158.6, -26.1
     - 11,935, -40.0
     - 27,784
     - 79%
   * - ``tS2``
     - ``tS``, placement not timing-driven
     - 223, -65.4, -4.9
     - 4,324, -210.4
     - 11,621
     - 81% (fails)
   * - ``tS3``
     - ``tS``, balance of up to eight buffers
     - 553, -135.1, -19.2
     - 7,577, -82.2
     - as ``tS``
     - as ``tS``
   * - ``tT``
     - ``tS`` and the export's ring
     - 492, -94.8, -8.9
     - 12,304, -45.6
     - 28,479
     - 79%
   * - ``tU``
     - every change of this run
     - 476, -71.9, -6.3
     - 2,060, -67.0
     - 9,970
     - 79%
   * - ``tU2``
     - ``tU``, placement not timing-driven
     - 227, -120.6, -5.7
     - 2,754, -61.6
     - 13,907
     - 80% (fails)
   * - ``tU4``
     - ``tU``, balance without leaf outputs
     - 379, -79.3, -3.9
     - 12,081, -66.9
     - as ``tU``
     - as ``tU``

The hold figures are the tree stage's own (``worst slack min`` after its
repair, both corners). The placed overflow is a global route of the placed
top without its tree (ten congestion iterations, layer adjustment 0.25).

Clocks
------

The balance of ``tU`` leaves 434 registers beyond 46.9 ps of the mean at the
slow corner (235 at the typical), up to +151.6 ps, all of them ungated
registers of the scatter and the export: the ungated tree now holds 3,510
registers (3,175 in ``tM``), since the sent records and the payload controls
load at every edge (the cause of their lateness is below). Every gated register lies within 41.2 ps of the mean,
the SRAM clock pins within 25.4 ps, and every clock pin has at most 47.8 ps of
slew at the slow corner (``scripts/reports/clock_groups.py``). ``tS3`` shows
that more delay buffers in series help where an early net is near (218 ->
101 registers beyond 46.9 ps on ``tS``'s placement).

The late scatter leaves were not short of early nets. The balance moves the
groups one after another, and in its second pass a leaf hung on its
neighbour leaf's output, which the pass then moved one level later::

    ungated registers below clkbuf_leaf_321_core_clk_regs (+86 ps from the mean with the
      platform's clock wires, +52 ps on M5) from clock_balance_net_683 to
      clknet_leaf_320_core_clk_regs (0 in series, 3.4 um), 11 ps from the aim
    ungated registers below clkbuf_leaf_320_core_clk_regs (-37 ps ...) from
      clknet_5_21__leaf_core_clk_regs to clknet_leaf_319_core_clk_regs (0 in series, 2.6 um)

Since commit c0c0946 no group hangs on a leaf's output or on another group's
delay chain. On ``tU``'s placement (``tU4``) the farthest register then lies
67 ps from the mean on M5's wires (159 ps in ``tU``), 60 registers lie beyond
46.9 ps at the slow corner (the scatter's sent records, 59.5 ps early) and none
at the typical corner, every port register lies within 44.3 ps, and the tree
stage reads 379 failing endpoints, -79.3 ps and -3.9 ns. The hold buffers rise
from 2,060 to 12,081: in ``tU`` the late scatter leaves had pulled the mean
later, and with it the lane inputs' budgets, whose minimum delay of 0 counts
from the mean, so the lane entries' hold had looked easier than it is. ``tU4``'s classes::

    class                                            count   worst ps      TNS ps
    u_tile#/out_ready                                   5      -79.3      -159.5
    g_owner[*].u_owner_bank SRAM inputs                14      -48.1      -575.4
    g_lane[*].u_lane_queue/write_pointer               40      -37.5      -734.2
    g_lane[*].u_lane_queue/count                       20      -37.2      -399.0
    u_dispatch/g_issue[*].record                        3      -27.8       -47.3
    u_gather/g_bank[*].write_here                       4      -26.7       -70.6
    g_owner[*].u_owner_bank/sum_word                    4      -23.7       -51.1
    u_dispatch/g_head[*].g_place[*].bank_select        41      -22.8      -683.9
    g_lane[*].u_lane_queue entries (lane_data)        233      -15.6     -1081.4
    ...
    u_scatter/bank_pointer                              7       -5.9       -30.5
    u_dispatch/bank_address                             2       -2.2        -4.0
    total 379 failing endpoints, wns -79.29 ps, tns -3.89 ns

Congestion
----------

Global routing of the placed top overflows by 9,970 on ``tU`` (M3 5,501, M5
1,904), against 2,193 on ``tM``. Counted in 50 um bins::

    y\x   100   150   200   250   300   350   400   450   500
     250   702     0   827     0     0     0     0     0     0
     150   458    59    97     9     0     0     7     1     0
     100    53    87    58    10     0     0    40   767     7
      50     0     0     0     0     0     0     0   477     0
       0   192     0  1853   174  3707   384     1     0     0

Most of it is vertical, in the south strip at x = 200 to 350 um. There the
coefficient-write registers stand together at x = 236.7 um, their inputs come
from the register block in the band at x = 360 to 440 um down the 4.5 um gap
between tile columns 2 and 3 through chains of long-wire repeaters, and 329
strip repeaters, about 20 at each pair's x, send their nets up across the tile
row. The north strip's west end carries the box lengths in the same way. The
cells in the south strip at x = 200 to 350 um are the same in ``tM`` and
``tU`` (about 500 long-wire repeaters, 227 strip repeaters, the 47 registers
and their inverters), yet that part of the strip overflows by about 750 in
``tM`` and 5,700 in ``tU``: at this demand the global router's result moves
with small changes elsewhere, so the strip's demand itself has to come down.

That demand is mostly the tiles' own. The south tiles stand mirrored, so their
117 record outputs each (``out_valid``, ``out_owner``, ``out_count`` and the
three 32-bit forces) leave on the strip's side (``u_tile4``'s
``out_force_x[0]`` at y = 13.1 um), and the strip carries all four tiles'
records east to the scatter: 468 nets at its east end, against about 450
horizontal tracks that an 11.88 um strip offers at the layer adjustment of
0.25 with half of M2. The north strip carries the north tiles' records the same
way. Where the strip's horizontal tracks run out, the router climbs to M7 over
the tiles, the only layer the tile leaves free, and the overflow over tile 6 at
x = 290 to 350 um is vertical (3,092, against 441 in ``tM``); 36 of the 60
nets there that overflow most come from ``u_tile4``. The coefficient writes,
which run in the south strip through repeaters (since run 020) and whose
registers run 026 moved there too, and the box lengths in the north strip add
their nets to strips that the tiles' records already fill. The floorplan check
counts the band and the strips together at each cut and does not see a strip
that is full on its own.

``tV`` takes the coefficient writes out of the south strip: their registers
stay beside the register block in the band, and no strip repeater is built
for them. The placed top then overflows by 3,428 instead of 9,970, and none of
it is left in the south strip::

    Total          9778529       3172332           32.44%             6 / 10 / 3428

    y\x   100   150   200   250   400   450   500
     250   705    51   733     0     0     0     0
     200     0    88     0     0     0     0     0
     150   425    93    38     1     3     1     0
     100     5    48     0     0     8   766     1
      50     0     0     0     0     0   462     0

But the writes then cross the band, whose cut at 184.1 um fails the
floorplan check at 83% of its offered tracks, so ``tV`` was not kept. The
47 write nets need fewer tracks wherever they run (they are written while the
engine is stopped, so a narrower word over several cycles would serve), and
the north strip's west end (the box lengths) and the east region remain.
On
``tS`` and ``tT`` the east region overflowed too (about 15,000 on its own,
between the owner banks' SRAMs, where the grid is denser and a gcell offers
six tracks): timing-driven placement had drawn the scatter's cells into the
owner pairs' channels. Without timing-driven mode the east region clears
(``tS2``, ``tU2``), but the band's cut at 184.1 um then fails the floorplan
check (80% and 81%) and ``tU2``'s tree stage reads -120.6 ps.

Global route of ``tU``
----------------------

The global-route stage was started on ``tU``'s tree stage (the balance
before commit c0c0946), 8 threads. Its first global route overflows by
21,862 after the tree (M3 9,990, M5 4,294; 6,519 in ``tM``)::

    Total          9777645       3755820           38.41%            16 / 21 / 21862

In 50 um bins the overflow lies in the east region beside the owner banks
(about 7,500 at x = 450 to 550 um, y = 50 to 150 um), in the south strip at
x = 300 um (4,786) and in the band's and north strip's west ends (1,540 and
570 at x = 100 um, 1,797 in the north strip at x = 300 um).
The stage's design repair was still running about 50 minutes into the run
(47,000 of its iterations), and the run was stopped there, since the route it
repairs would have to lose this overflow first; its timing and hold repair
were not reached.

What was not run
----------------

No top of this commit was taken through the global-route stage's repair to
its end, detailed routing or sign-off. ``tP``'s and ``tR``'s figures rest on
run 026's RTL and placement.
