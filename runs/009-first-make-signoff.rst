First make signoff, and RTL freeze
==================================

What ran
--------

``make signoff NUM_CORES=6`` started from a clean clone of commit 5b43833 in
a build folder of its own. It built the tile from synthesis to GDS and its
abstracts, then synthesized and placed the top, and stopped at the top's
floorplan check, which failed twice: it did not follow the tiles' 96 scan
chains through the tile macros, and the last vertical cut east of the tile
array was 84% full, because the 192 ends of those chains had their pins in
the east region. Commit 9fc8b00 moved the chain pins to M7 over each tile's
own column, taught the check to follow a chain through a tile, and changed
the top's clock tree (below). The same folder was then brought to that
commit and ``make signoff NUM_CORES=8`` run again. Make found every tile
stage up to date, since no tile input had changed, and rebuilt the top from
its floorplan. The tile's sign-off was run beside it with
``signoff run signoff/pfe_tile.toml --record``.

When this record was last brought up to date, the top was in global routing,
still removing overflow (extra iteration 23 of 30, about four minutes each),
an hour and a half after its clock tree stage ended. Its GDS, its sign-off and the checks
that need it were not reached.

RTL freeze
----------

The RTL is frozen at commit fd6d79e. Its last changes, each called for by a
report:

* a register on the dispatch hold, since the drain signal crossed the die
  in one cycle (run 006, -271 ps);
* the tiles' chains on the top's first 96 scan ports, since a tile chain and
  a top segment together pass 600 flops;
* 18 copies of the segment register with the table read in 18 parts, a
  fraction-digit copy per basis and five input-enable copies, since the
  routed tile of run 008 had those registers reaching 591, 102 and 303 gate
  inputs.

The outline that a tile utilization of 58% gives, from this RTL's placed
tile (5,575 um2 of logic cells at placement, 59.3% of the present core):

=============== =================== ===================
level           die, um             area, um2
=============== =================== ===================
``pfe_tile``    100.44 by 100.44    10,088
``quena_pfe``   533.79 by 268.92    143,547
=============== =================== ===================

The tile's core is then 98.28 um square (364 rows), and the top's outline
follows from the floorplan's rules with the tile's pitch grown by 1.35 um.
Neither outline has been placed yet; the runs here used the 99.09 um tile.

Tile
----

The routed tile has 43,088 cells and 4,555 scan flops in 12 chains of at
most 380. Sign-off (``009/pfe_tile_signoff.txt``) passes 24 checks and
fails on:

* ``ir``: 0.58% on VDD and 0.54% on VSS, worst at the stage 6 clock root
  buffer, against the tile's 0.5% share. Halving the strap pitches took it
  from 0.92% in run 008.
* ``electrical``: 8 pins of ``u_interp`` at 320.8 ps against the 320 ps slew
  limit.
* ``record``: no row in ``runs/signoff.csv`` before this run.

=============================== =================== ===================
figure                          run 008             run 009
=============================== =================== ===================
setup WNS, SS, func             -6.6 ps             +30.4 ps
hold WNS, FF                    +9.7 ps             +11.4 ps
clock skew                      60 ps               46 ps
static drop, VDD                0.92%               0.58%
power, stream workload          32.6 mW             33.5 mW
DRC (judged)                    0                   0
=============================== =================== ===================

The own checks on the routed tile: the scan shift simulation passes all 12
chains; SLVT is 21.8% of the cells; utilization 64.2% routed; the clock slew
check has no SDC limit to judge. The stage balance misses, with a spread of
289 ps between T10 (77 ps) and T17 (367 ps) (``009/pfe_tile_stage_slack.txt``),
and the fanout misses, with a segment copy reaching 98 gate inputs through
its buffers against 64.

Top
---

The top's floorplan check passes (``009/quena_pfe_floorplan_check.txt``):
124 chains hold all 15,710 scan flops, chains 0 to 95 pass through their
tiles, the widest channel is 10.08 um and the worst cut 76%.

A trial clock tree of the top, in a separate build folder on the abstract of the
routed tile of run 008, showed
why the top does not close as built. The tree builder put the 8 tiles and
the 115 clock gates on one macro tree, balanced for the tiles' 261 ps of
internal latency, and the ungated registers on a second tree behind a
chain of 13 delay buffers (run 009: 946 such registers, 118 delay buffers). With the SRAMs hung on the nearest register leaf,
one leaf took 32 SRAM pins and 440 fF, and an owner-bank SRAM was clocked at
1,190 ps against 464 ps at its registers, a hold miss of -710 ps. Five
trials on that database (scripts run in the build folder, not committed) led to the
flow of commit 9fc8b00:

============================================== ============ ============
trial                                          hold WNS     setup WNS
============================================== ============ ============
SRAM pins on the nearest register leaf         -710 ps      -1,117 ps
own buffer per SRAM, on the leaf's parent      -588 ps      -1,110 ps
own buffer on the nearest leaf                 -333 ps      -1,140 ps
20 um clusters, M5 clock-wire estimate         -195 ps      -1,012 ps
leaf chosen by arrival against the registers   -176 ps      -1,012 ps
============================================== ============ ============

These are before repair, at placement parasitics; the setup figure is led by
the scan enable. In run 009 the clock tree stage then repaired setup to
-422 ps, led by the scan enable into the ring flops, which the 937.5 ps
crossing bound catches, and hold to -125.7 ps on the owner-bank SRAMs'
write data, after 13,289 hold buffers (RSZ-0064)::

    final |  1 |   404 |  21 | 32 | 0 | +0.0% | -422.097 | ... | 16708 | u_ring_node/line_data\[5\]\[14\]$_DFF_P_/SE
    final |  0 | 13289 |      |    |   | +0.9% | -125.666 | -110374.625 | g_owner[3].u_owner_bank/u_ram_xy/u_macro/wdata_in[7]

``signoff run --early`` on that stage's database passes placement, sdc,
constrained and exceptions (86,819 timed endpoints, 7 exceptions).
The picture ``quena_pfe_cts_009.png`` shows that stage. The scan shift
simulation of that stage's netlist (written from ``4_cts.odb``) with the
routed tile's netlist passes all 124 chains (``009/quena_pfe_scan_shift.txt``). Global routing then
ran its overflow iterations, one every one to two minutes.

What follows
------------

* The top's tree must balance gated and ungated registers and the SRAMs
  together: the clock gates belong with their registers, not with the tiles.
  Building the tree with the tiles' clock pins taken off, as the SRAMs are,
  and hanging them on a trunk point early by their latency, is the next
  trial.
* The scan enable needs an input delay on ``ring_clk`` for the ring flops,
  instead of the core-to-ring crossing bound. A false path from ``core_clk``
  through ``scan_en`` to ``ring_clk`` was tried: sign-off's exceptions check
  fails it on the synthesized netlist, where no scan path exists yet, so it
  was left out, and the change must come with the scan ports' constraints
  split by stage.
* The tile needs a slew margin and a denser grid near its clock roots, the
  stage balance, and more segment copies.
