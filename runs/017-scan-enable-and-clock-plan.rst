Scan enable by mode and the top's clock plan
============================================

What ran
--------

All trials start from ``top17``'s placed database (the frozen RTL, run 014)
on the tile views of ``tile14``, each in a build folder of its own:

* ``cons_t1``: the clock-tree stage with the new constraints and the stock
  branches, stopped after 17 minutes of repair over every failing endpoint;
* the top's tree stage in a probe session without repair, eleven times, while
  the branch, balance and macro hooks were written (``cons_probe``);
* ``cons_t2``: the clock-tree stage and global route at commit 896167a less
  the clock buffers' protection, on three threads;
* ``cons_t3``: the same with the protection, the tree stage on two threads
  and global route on two.

The early sign-off (``--early``) ran on the placed tile of ``tile14``, on the
top's synthesized netlist and on the placed top, and ``--only crossings`` on
the placed top.

Scan enable
-----------

In ``func`` the top bounded ``scan_en`` like a reset, by one core period
without hold, and in ``shift`` held it at 1. The flow therefore built a
937.5 ps tree for a pin that is 0 through functional operation and missed by
855 ps at global route (``top16``), while the change from shift to capture
was timed nowhere.

``scan_en`` is now held at 0 by case analysis in ``func`` and is an input on
both 10 ns clocks in ``shift`` (40% outside at the top, 30% at the tile),
hold included. The flow, which names no mode, keeps the same input delays
and bounds ``scan_en`` by ``set_max_delay`` of one shift period, so shift
paths keep their hold repair.

A core_clk-launched ``scan_en`` into ring flops was a crossing under the
937.5 ps bound. False paths between the two launches, the first answer
tried, failed the early sign-off as in run 010::

    FAIL  constrained  18 of 19 items passed
        fail crossings/shift: core_clk to ring_clk: no bound on the paths to u_ring_node/active$_SDFFE_PN0P_/SE, ...
    FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 9 exceptions match no path in any mode

The crossing bounds now start at the registers of each clock
(``all_registers -clock``), so the paths from ``scan_en`` are ordinary paths
of the tester's cycle, in which both clocks run in phase. The reset
crossing entry also covers ``shift``, where ``scan_en`` no longer hides the
reset synchronizers. With these, at commit 3c1ed02::

    pfe_tile, placed (tile14 3_3_place_gp.odb), --early:   PASS lock, placement, exceptions, constrained, sdc
    quena_pfe, synthesized (top17 1_2_yosys.v), --early:   PASS lock, exceptions, constrained, sdc
    quena_pfe, placed (top17 3_place.odb), --early:        PASS lock, placement, exceptions, constrained, sdc
    quena_pfe, placed, --only crossings:                    PASS crossings 10 of 10

and the flow's own stage check on the placed top passes with ``scan_en``
taken out of ``ASYNC_INPUTS``::

    FLOW CHECK PASS: 3_place

Clock tree
----------

``scripts/reports/clock_groups.py`` lists each group's arrival (sinks,
least, mean, largest, spread, farthest from the mean, count beyond 46.9 ps,
worst clock-pin slew, count over 60 ps). With the stock tree at the tree
stage (probe, placement estimate, clock wires on M5) the ungated registers
came 14 ps after the gated ones on average, but the tree builder's branches
left leaf buffers up to 100 um from the scatter's entry registers that they
drove, and the owner banks' SRAMs came late::

    slow corner
      all registers             17319  496.4  624.9  724.9  228.5  128.5  1907  174.2  556
      ports, all                 6481  517.6  622.2  689.0  171.4  107.4     5
      fakeregfile_128x64 pins      32  602.0  686.7  717.4  115.4   92.5    24   32.7    0
    typical corner
      all registers             17319  389.4  487.9  566.8  177.4   98.5  1018  174.1  519

Each gate's branch is now built again (``flow/common/clock_branches.tcl``),
cut four ways at gaps or medians down to leaves of 12 registers with a
``BUFx12f`` at each centre; every group is moved onto the tree net that
brings it to the mean of all registers; each SRAM and tile is hung again on
the net that its measured delay calls for. In the probes, cutting only at
the median left leaves that straddled two clusters of a gate (52 pins over
60 ps at typical, worst 139.5 ps), cutting at any gap at every level left
large leaves (264 pins, 126.1 ps), and the rule above left 2 (62.2 ps); the
SRAMs came 45 to 90 ps late while the buffer before them was counted at
25 ps.

In ``cons_t2`` the repair after the tree swapped the trunk's buffers to
SLVT and brought the gated registers 40 ps ahead of the ungated ones
(249 ungated registers over 46.9 ps). The clock buffers are now kept from
timing repair, and ``cons_t3`` after its tree stage reads::

    slow corner:    ports, all  6481  596.1  636.7  687.6   91.5   48.2   1
    typical corner: ports, all  6481  463.8  494.1  523.6   59.8   32.9   0
    typical corner: all registers  17319  454.4  496.7  590.5  136.1  93.8  42  57.3  0

Timing repair at the tree stage inserted 8,772 hold buffers, against
13,317 in ``top16``, and left -64.5 ps of hold and -345.7 ps of setup, at a
lane queue's clock-gate enable from ``lane_valid``.

Results
-------

At global route (``cons_t3``, without the stage's own repair, so as to
compare with ``top16``; global-route parasitics)::

    func  SS: setup -162.6 ps at u_scatter/g_buffer[1].g_place[0].u_gate.u_icg/ENA, hold -164.3 ps at u_dispatch/g_issue[3].record[98]
    func  FF: setup +40.8 ps, hold -88.3 ps; SRAM write data -53.1 ps, 416 pins
    shift SS: scan_en to u_tile6/scan_en +4,867.4 ps, to ring flops +4,700.1 ps; scan_en hold -28.2 ps at u_dispatch/g_issue[3].bank[2]/SE

The late ``g_issue[3]`` registers are a gate that the balance hung on the
ungated tree through two buffers beside it: the placement estimate put its
registers within 36 ps of the mean, the global-route one 117 ps after it.
The tile's timing sign-off on the routed ``tile14`` with the new constraints
passes in both
modes (setup +24.7 ps in ``func``, hold +9.5 ps), with ``scan_en`` in
``shift`` at +6.39 ns setup (SS) and +41.6 ps hold (FF).

=========================================== ============================== ==============================
figure                                      before                         after (run 017)
=========================================== ============================== ==============================
scan_en setup slack, SS                     -855 ps at global route,       +4,867 ps in shift at global
                                            one core period (``top16``)    route, on the 10 ns clocks
scan_en hold                                not timed                      -28.2 ps (SS, global route,
                                                                           before its repair)
port registers beyond 46.9 ps, SS           477 of 6,478, 103 ps (run 013, 1 of 6,481, 48 ps (tree stage);
                                            routed); 5, 107 ps (stock tree 375, 126 ps (global route)
                                            at the tree stage)
clock pins over 60 ps, TT                   155, worst 421.6 ps (run 013,  0, worst 57.3 ps (tree stage);
                                            routed); 519, 174 ps (stock    0, worst 36.0 ps (global
                                            tree at the tree stage)        route)
owner-bank SRAM clocks from the mean, SS    +62 mean, +92 worst (stock     -18 mean, -34 worst (tree
                                            tree at the tree stage)        stage); +9, +41 (global route)
hold at owner-bank SRAM write data          -214.6 ps SS (run 013 sign-    -3.7 ps SS (1 pin), -53.1 ps FF
                                            off)                           (416 pins) at global route,
                                                                           before its repair
hold buffers after the tree                 13,317 (``top16``)             8,772
worst setup / hold at global route, SS      -855 / -327 ps (``top16``)     -162.6 / -164.3 ps
total overflow at global route              41,212 (``top16``)             34,727
=========================================== ============================== ==============================

The repair at global route over every failing endpoint ran in ``cons_t2``:
its design repair took 415 s, and the incremental route after it had not
finished after 87 minutes when it was stopped, with the band overflowed
(34,511). Until the band routes, a whole run with these settings does not
end in useful time.

Which estimate to balance on
----------------------------

The report was run on run 013's own build at three stages of the same tree
(slow corner). On the routed layout with its SPEF it reads sign-off's
figures (478 port registers over against sign-off's 477, the same worst
102.9 ps and 421.6 ps), and the placement estimate lies nearer to it than the
global-route one::

    stage, parasitics               mean     ungated from the mean   port registers over 46.9 ps
    routed, 6_final.spef            752.9    +27 ps                  478, worst 102.9 ps
    tree stage, placement, M5       559.0    +46 ps                  439, worst 92.7 ps
    global route, route guides      375.5    +65 ps                  104, worst 125.8 ps

    routed, typical: clock pins over 60 ps 155, worst 421.6 ps (gather; 148.3 ps at the tree stage)

The flow therefore balances on the placement estimate. The routed layout
also shows what no estimate sees: the gather's branches, routed through
the overflowed band, reached 424 ps of clock slew.

Open
----

* No trial of the new tree was routed; on run 013's tree the placement
  estimate read the ungated registers 19 ps later than the routed layout.
* The enables of the lane queues' clock gates come from ``lane_valid``
  through five repeaters and miss by up to 347 ps after the tree (153 ps
  at global route), since a gate's clock pin comes 120 to 220 ps ahead of
  its registers. Sizing cannot mend them.
* The gather lanes' bank-select registers lie 120 ps after the mean, apart
  from their lane's record registers; they are on no port.

Not checked
-----------

No trial was routed in detail, so sign-off's clock checks, slack and slew
on extracted parasitics are not known for the new tree. The port skew and
slew of run 013 were measured on a routed layout, and the figures of the
new tree above are placement or global-route estimates. The flat timing of both levels
(``checks:flat_sta``) needs routed views of both and was not run. The
tile's own flow was not run again: only its constraints changed, and its
early sign-off passes.
