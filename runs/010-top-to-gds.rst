Top clock tree, strips and scan enable
======================================

What ran
--------

Run 010 took the top from its floorplan through the clock tree, global and
detailed routing to GDS in the development build folder, with the commits
named below, and signed off the tile again after a change to its grid. It is
not a ``make signoff`` from a clean checkout: the top's synthesis was taken
over from run 009 (no RTL or synthesis input had changed), and the tile came
from a rebuild of run 009's tile from its power grid stage on.

Tile grid
---------

Commit 746d68e gives the tile a second M5 strap pair halfway between the
first, cut back 5.5 um short of the south edge so that the pin band stays
free. The outline, the 372 pins and the supply pins are unchanged. Before the
choice, the routed tile of run 009 was given each grid and judged by
``signoff run --only ir``:

=================================== ===================
grid                                static drop VDD/VSS
=================================== ===================
run 009 (M5 2.7 um, M6 5.4 um)      0.585% / 0.541%
M6 pitch 2.7 um                     0.560% / 0.516%
M5 pitch 1.35 um everywhere         0.357% / 0.361%
second M5 pair, cut back (chosen)   0.358% / 0.361%
=================================== ===================

Most of the drop was in the rails on their way to the next via stack, so the
M6 pitch gained little. The tile was rebuilt from the power grid stage on
(53 minutes at six threads) and signed off with ``--record``
(``010/pfe_tile_signoff.txt``): SIGNOFF OPEN, 25 checks pass, and only
``electrical`` stays open.

=============================== =================== ===================
figure                          run 009             run 010
=============================== =================== ===================
setup WNS, SS, func             +30.4 ps            +22.7 ps
hold WNS, FF                    +11.4 ps            +10.5 ps
static drop, VDD / VSS          0.58% / 0.54%       0.36% / 0.36%
worst slew, 8 pins              320.8 ps            320.6 ps
power, stream workload          33.5 mW             33.6 mW
DRC (judged)                    0                   0
=============================== =================== ===================

The 8 slew pins are one net: an ``INVx1`` in ``u_interp`` whose input,
``t8_fraction_digit[41]`` from ``u_table``, is tied low, drives 24 XNOR2
inputs. Hierarchical synthesis does not carry the constant across the module
boundary. ``SLEW_MARGIN`` of 10% repaired nothing, since the estimated wires
were under the margin, and an ECO in a session of its own re-routed every net
(639,000 markers in its first pass) and was stopped. A repair inside the
routing session, or a tie cell of the opposite value in place of the
inverter, is left for the next run.

The tile's own checks are unchanged (``010/pfe_tile_checks.txt``): stage
balance misses with a spread of 289 ps, fanout misses with 98 loads, and
scan shift, SLVT (21.8%), utilization (64.2%) and clock slew (no SDC limit)
pass.

Top clock tree
--------------

In run 009 the tree builder put the tiles and the 115 clock gates on one
macro tree and the plain registers on a second one behind delay buffers.
The tiles' clock pins now leave before the tree like the SRAMs', and each
tile joins the tree net whose arrival, plus a buffer and its 263 ps of own
latency, meets the flops within 120 um (commit 90ac4fe). The tree builder
then balances the gated and ungated branches itself (CTS-0033). On the run 009
placement, before repair:

==================== =========== ============ ============ ============
flops                count       lowest       median       highest
==================== =========== ============ ============ ============
behind a clock gate  14,456      560 ps       612 ps       676 ps
plain                927         602 ps       630 ps       693 ps
==================== =========== ============ ============ ============

The log line for each tile gives the net it joined, for example::

    Tile clocks: u_tile4 on tile_clkbuf_4 from clknet_leaf_27_core_clk, 10.9 um away, arrival there 332 ps, tile latency 263 ps, registers around at 627 ps

Scan enable
-----------

With a ``core_clk`` budget, ``scan_en``'s paths to the ring flops were held
to the core-to-ring bound and missed by 422 ps in run 009. A second budget on
``ring_clk`` with false paths between the two failed the early sign-off
(``constrained``: a crossing from ``ring_clk`` with no bound), so ``scan_en``
is now bounded like the resets, by 937.5 ps without a clock budget and with
no hold check (commit 226ede6); the early sign-off of the synthesized
netlist passes. The resizer had buffered ``scan_en`` for fanout only, which
took about 1.2 ns to the far pins; after the tree its 457 buffers are
replaced by a tree of 1,366 buffers split four ways at the median, driven
from a buffer at the port.

Routing
-------

Global routing of run 009 overflowed the band. After five congestion
iterations, counted from the tool's congestion report in 20 by 40 um bins:

===================================== ============ ============ ============
overflow after five iterations        run 009      run 010a     run 010b
===================================== ============ ============ ============
edges with capacity (band)            13,012       12,117       9,658
edges without capacity (over tiles)   15,982       22,792       19,792
===================================== ============ ============ ============

Run 010a added the north and south strips (11.88 um each) at placement
density 0.65; the strips stayed empty, since the overflow is the band's own
wiring, not traffic that could move to them. Run 010b spread the cells to
0.45, which took the band's overflow down by a fifth.

Global routing of run 010b ended with overflow left (``-allow_congestion``;
``010/quena_pfe_grt_congestion.txt``)::

    M2    1786125   597040   33.43%   8 / 1 / 41310
    M4    1770726   549840   31.05%   7 / 0 / 43997
    M6    1254242   398785   31.79%   6 / 0 / 13186
    M7    1256968    29890    2.38%   0 / 3 / 38
    Total 10155949 2622484   25.82%  23 / 17 / 99802

The overflow is on the three east-west layers in the band, while M7 over
the tiles carries 2.4% of its tracks and the strips stay empty. The band's
east-west capacity is what limits the top as floorplanned: the cut count of
the floorplan check (76% at the worst cut) leaves out the band's own cells,
and the bank data, records and tile outputs together with the gather's and
dispatch's own wiring need more tracks than the band's two 12 um channels
and the M6 over the banks offer. The clock nets' wider spacing was taken off
before global routing, since the router otherwise dropped it from ten nets
at a time after every ten congestion iterations (247 nets carried it).

Top timing after the clock tree
-------------------------------

The clock-tree stage repaired the worst 5% of the failing endpoints
(``TNS_END_PERCENT``), since a repair over all 16,500 ran for hours::

    final |  0 |  2506 |  34 |  2 | 34 | +0.0% | -417.965 |  -42777.0 | -1037839.8 | 11643 | g_owner\[6\].u_owner_bank/u_input_gate.u_icg/ENA
    final |  0 | 11469 |     |    |    | +0.8% | -200.026 | -103649.797 | g_owner[2].u_owner_bank/u_ram_zc/u_macro/wdata_in[50]

============================== ============== ==============
figure, after the tree         run 009        run 010b
============================== ============== ==============
setup WNS                      -422.1 ps      -418.0 ps
setup TNS                      -2,678 ns      -1,038 ns
failing setup endpoints        16,708         11,643
hold WNS                       -125.7 ps      -200.0 ps
hold buffers                   13,289         11,469
============================== ============== ==============

The failing setup paths, counted on a trial of this flow before repair, are
led by the far tiles' outputs crossing the die to the scatter and the owner
banks in one cycle (tile 0 or 4 to an owner bank's input register, about
-350 ps), the lane inputs into the lane queues (-100 ps on 5,290 endpoints),
the scan enable (-300 ps on about 9,000 endpoints, before its new tree) and
tile 3's ready into the dispatch at the band's west end. The hold misses
that repair leaves are the owner banks' SRAM write data, whose SRAM clock
buffers joined leaves up to 80 ps later than the registers around them.

Global routing stage
--------------------

The global routing stage was run six times before it wrote its database.
The first two ran the stock repair after routing, whose incremental
re-route of the overflowed band ran for over 15 minutes and was stopped. The
stock script gives ``-allow_congestion`` to its first route only, so the
incremental routes then stopped the stage (GRT-0116), and with them skipped,
antenna repair took the routes away from the parasitics estimate that follows
(EST-0005). The kit has no antenna rules (the repair found 0 violations), so
the top now skips antenna repair, the repair after routing and the idle
incremental routes (``flow/quena_pfe/pre_grt.tcl``, ``config.mk``), and the
sixth run wrote ``5_1_grt.odb`` in 15.6 minutes.

At global-route parasitics (``010/quena_pfe_grt_timing.txt``):

================================= ==================================
figure                            run 010b, global route
================================= ==================================
setup WNS                         -845.9 ps (``u_tile0`` to an owner-bank SRAM)
setup TNS                         -5,409 ns
hold WNS                          -262.6 ps (``scan_in[111]`` into ``u_export``)
scan enable to ``u_tile1``        -545.5 ps
owner-bank SRAM clock latency     944.8 ps, against 364.9 ps at ``u_tile1``
================================= ==================================

The routed clock and data wires detour around the overflowed band, which
adds about 400 ps to the after-tree figures.

Stage reached
-------------

Detailed routing was started on ``5_1_grt.odb`` with 13 threads and two
optimization iterations (``010/quena_pfe_drt.txt``). Its initial route took
25.9 minutes and left 254,212 violations, and the first optimization
iteration 83,772. It was stopped during the second, so that the run ended
before this record landed. The top has no GDS from this run, and its whole
sign-off, the flat timing and the own checks on the routed top were not run.

What follows
------------

* Move east-west traffic out of the band. The tiles' outputs could leave on
  their outer edge, where the strips carry them to the east region; the
  strips now carry nothing. The floorplan check's cut count must then also
  count the wiring of the cells placed in the band, since at 45% it passed a
  floorplan that global routing overflows.
* The far tiles' outputs reach the scatter and the owner banks' SRAMs in
  one cycle across about 400 um, which misses by about 350 ps after the
  tree; the tiles' own clock can be hung earlier for them, or the path
  needs a register.
* The owner banks' SRAM clock buffers joined leaves up to 80 ps later than
  their registers, which leaves hold at -200 ps after repair.
* The tile's slew net needs a repair inside the routing session.
