The owner block's gaps and the hold repair
==========================================

What ran
--------

Every trial started from run 022's synthesis of the top (``fence_t5``) with
the tile views of run 021, in build folders of their own, with the
Makefile's orfs call for quena_pfe:

* ``hold1``: run 022's placement (``fence_t5``), the tree stage and global
  route without the stage's repair, with hold repair allowed the kit's
  ``HB*xp67`` delay cells after setup repair. Not kept.
* ``og24`` and ``og32``: the floorplan with the owner pairs 24 and 32 um
  apart (11.88 um before), placed again; ``og32`` then through the tree stage
  and global route without the stage's repair, as main builds it.
* ``og32hb``: ``og32``'s placement with ``hold1``'s hold repair. Not kept.
* ``og32r``: ``og32``'s tree stage, then global route with the stage's repair.
* ``og32d``: ``og32``'s global route, then six iterations of detailed
  route, to see how the router meets what is left.

The random part of the tile's RTL comparison was run again on run 021's
tile with ``signoff run signoff/pfe_tile.toml --only rtl``.

Owner block
-----------

Run 023's global route after the tree (``main_t1``, 16,229 overflowed edges)
and ``hold1`` (19,815) both overflowed most in the owner block: in the west
pair column's logic column and in the 11.88 um gaps between the pairs, where
the banks' adders, the scatter's record selects and the SRAMs' hold buffers
share the space with the macros' pins. The gaps lie inside the east region,
which the plan treats as a logic region sized from its cells, not as a
channel. With the pairs 32 um apart the block spans y = 31.15 to 261.55 um,
and the export pins still fit on the east edge above and below it. The
project's floorplan check passes on ``og32``'s placed top (77 channels,
widest 11.88 um, the south strip; worst cut 79% of the band's offered
tracks at x = 184.1 um, 76% with the strips).

============================== ========== ========== ==========
global route                   11.88 um   24 um      32 um
============================== ========== ========== ==========
placed, before the tree        3,709      4,626      3,203
after the tree, no repair      16,229     --         7,086
============================== ========== ========== ==========

The placed figures come from a global route of the placed database without
the tree (the tree stage's nets are not yet there). After the tree of
``og32``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1761685        723789           41.09%             3 /  0 / 1137
    M3             2200288        921730           41.89%             1 /  5 / 3544
    M4             1720854        630368           36.63%             3 /  1 / 732
    M5             1661013        537443           32.36%             0 /  3 / 1124
    M6             1250238        420334           33.62%             3 /  0 / 251
    M7             1202930        179982           14.96%             0 /  4 / 298
    Total          9797008       3413646           34.84%            10 / 13 / 7086

The owner block is clear in the congestion pictures
(``quena_pfe_grt_024_vertical.png``, ``quena_pfe_grt_024_horizontal.png``).
What is left lies in the band's 12 um channels above and below the
coefficient banks, in the narrow gaps between tile columns where they meet
the band, and at the south strip's east end. In a 5 by 12 um window of the
channel above the banks at x = 195 um, 532 nets pass on M2, M4 and M6, 326
of them from the lane queues to the dispatch; in the gap between tile
columns 0 and 1 at the band's north edge, 289 nets pass on M3 and M5, 212
of them from the lane queues to the dispatch, which leave the band's full
west end through the north strip and drop back through that gap.

The tree stage of ``og32`` balanced every register within 44 ps of the mean
with the platform's clock wires and 48 ps on M5 (mean 750 and 608 ps), and
its hold repair inserted 4,451 buffers (8,501 in run 023 on the old
placement and tile views), leaving 29.9 ns of hold TNS within the 15 ps
margin. Worst setup on the placement estimate after the stage's repair of
the worst 5% of endpoints: -268.9 ps; on the global-route estimate without
that stage's repair: -740.5 ps (tile 0's ``out_valid`` through a repeater
chain whose 64 fF segment has 1,153 ps of slew, to a scatter clock-gate
enable).

Repair at global route
----------------------

``og32r`` ran the global-route stage with its repair on ``og32``'s tree. The
first route gave the same 7,086 overflowed edges (852 s). The design repair
took 1,211 s (414 slew and 4 capacitance violations, 831 buffers in 415
nets). The incremental route after it had not ended after 47 minutes in a
first attempt, as in run 022 after 45, because the flow's incremental
calls carry none of the first route's limits and the route kept working on
the overflow it could not remove. With the project's global-route hook
giving them ``-allow_congestion -congestion_iterations 10``, it ended in
52 s at 7,164. Timing repair over all 6,739 failing endpoints then started
at -515.8 ps with 656.6 ns of endpoint TNS (tile 0's ``in_coeff[23]``,
then a dispatch clock-gate enable). After 966 iterations (about 25
minutes) it read -380.3 ps and 425.2 ns, and after 2,815 iterations (about
70 minutes) -385.8 ps and 289.6 ns, with 708 buffers inserted, 1,890 cells
resized and 95 cloned. It was stopped there unfinished, so hold repair,
the last incremental route and the stage's figures are not known.

The worst endpoint of that repair, read on ``og32``'s tree-stage database
at the slow corner with placement parasitics (-206.0 ps there), starts at
gather lane 0's bank register, whose one bit reaches the select masks of
all eight coefficient pairs along the band::

    759.9   u_gather/g_lane[0].u_read/bank[0]/QN     (137.7 ps, 203.6 ps slew)
    842.6   _135_ INVx11, fanout 36
   1041.6   three BUFx16f repeaters, fanouts 52, 53 and 62
   1171.5   g_pair[6] mask INVx2, fanout 34, 172.2 ps slew
   1288.5   g_pair[6] select
   1493.7   OR stages of pairs 5 to 0 (about 34 ps each)
   1503.0   u_tile0/in_coeff[23]             required 1297.0

The broadcast of the lane's bank number takes about 410 ps before the chain
of OR stages starts. A copy of that register at each pair, or a decoded
select carried along the chain, would take most of it out.

Detailed route
--------------

``og32d`` routed ``og32``'s global route (no repair at that stage) in
detail on 6 threads, stopped after six iterations (2 h 7 min, 25.7 GB)::

    iteration     0       1       2      3      4      5
    violations    64,323  13,047  9,993  1,948  1,174  1,102

    Viol/Layer    M1  M2  V2  M3  V3  M4  V4  M5  V5  M6  V6  M7
    CutSpcTbl      0   0   0   0   4   0   9   0   6   0  96   0
    EOL            0   3   0   9   0   4   0   3   0   1   0   3
    Metal Spacing 12   7   0  15   0   2   0   5   0   7   0  26
    Short          0  11   2   8   0  13   0  12   0 645   2  66
    eolKeepOut     0   9   0  27   0  35   0  24   0  24   0  12

Of the 645 M6 shorts, 344 lie within x = 125 to 150 um, y = 175 to 200 um,
where the gap between tile columns 0 and 1 meets the band, 152 at x = 325
to 350 um near the south strip, and the rest near other column gaps; their
nets are signal nets against VDD and VSS straps, and the strip repeaters'
nets. This is the first detailed route of the top since run 013 (38,045
violations after one iteration, with 68,609 overflowed edges). It is not
a sign-off database: the stage's timing repair did not run on it, and
six iterations are fewer than the flow's 64 (``quena_pfe_routed_024.png``).

Hold repair with delay cells
----------------------------

The tree stage's hold repair found 10,875 failing endpoints in ``hold1``,
most of them the lane queues' entry registers, whose inputs have a minimum
delay of 0 at the mean clock arrival: 5% of derate on a 450 to 740 ps tree
at either end costs such a path about 0.1 of the latency. A lane bit
reads::

    lane_data[531] -> input1665 (BUFx2) -> g_lane[4]...entry[19]/D
    hold, fast corner: -49.4 ps      setup, slow corner: +131.8 ps

Freeing the kit's delay cells for hold repair alone (``HB4xp67`` RVT, 74.8 ps
at SS and 37.8 ps at FF against 31.6 and 16.7 ps for ``BUFx2``) cut the
cells but left more failing:

=========== ============= ============ ===============
trial       hold cells    hold WNS     hold TNS left
=========== ============= ============ ===============
``og32``    4,451 BUFx2   -62.7 ps     -29.9 ns
``og32hb``  3,593 HB4     -55.7 ps     -122.5 ns
=========== ============= ============ ===============

(WNS and TNS within the 15 ps margin, placement estimate.) The repair takes
one cell type and gives up on an endpoint where that cell would break
setup, so the larger step left endpoints that two buffers fix. The change
was not kept. Setting the tree builder's delay-buffer derate to 0 in the
pre-tree hook changed nothing (56 delay buffers either way) and was not
kept.

Random comparison of the tile
-----------------------------

Under signoff 1.6d the random runs still differ from the RTL in 79 places,
the named ones ``u_table.t8_c0`` in cycle 0, and the proof leaves 97
points, as in run 021. The ``tool:`` row stays.
