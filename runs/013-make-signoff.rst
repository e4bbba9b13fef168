make signoff in one run
=======================

What ran
--------

``make signoff NUM_CORES=10 SIGNOFF_CORES=10`` from a clean clone of commit
138c73b, with ``build/`` a link to an empty folder, ran from 15:37 to 19:27
without a stop. It built the tile to GDS and its three corner views (16:23),
synthesized and built the top to GDS (18:18) and its views (18:31), ran the
sign-off command with ``--record`` on the tile and then on the top, both
modes, and ran ``make checks``. It exits with status 2, as it must while a
check fails.

The tile's flow is that of run 012. The top's flow adds the design-rule
repair after the tree (commit 8998de9), which no full run had used. The RTL
is that of run 011, before the changes of run 014.

=============================== ============
stage                           time
=============================== ============
tile, synthesis to GDS          42 min
tile views                      4 min
top, synthesis to placement     18 min
top clock tree                  14 min
top global route                18 min
top detailed route (bounded)    54 min
top finish and report           9 min
top views                       13 min
tile sign-off                   6 min
top sign-off                    38 min
own checks                      12 min
=============================== ============

Results
-------

Tile (``013/pfe_tile_signoff.txt``)::

    SIGNOFF OPEN pfe_tile (not signed off): 25 passed; open: rtl

Its figures are those of run 012: setup +24.7 ps, hold +9.5 ps, static drop
within its 0.5% share, power 34.35 mW. The one open item is the tool row for
the register copies' random start.

Top (``013/quena_pfe_signoff.txt``)::

    SIGNOFF FAIL quena_pfe (not signed off): 20 passed; failed: record;
    open: size, routing, ir, drc, lvs, slack, clocks, electrical, levels

``record`` failed only because its pending row said that no figures had
been recorded for the top, and this run recorded them. The row is removed,
and the top's figures are now in ``runs/signoff.csv``.

========================================== ================== ==================
figure                                     run 011            run 013
========================================== ================== ==================
global route total overflow                55,536             68,609
violations after detailed route            34,172             38,045
setup WNS, SS, func                        -1,048 ps          -807.5 ps
setup endpoints missing, SS                14,128             12,986
hold WNS, SS                               -379 ps            -214.6 ps
slew misses at SS                          2,503              987
clock port skew, SS                        254 ps             103 ps
LVS shorts                                 621                691
DRC rule items failing                     19 of 22           18 of 21
static drop VDD, VSS                       8.31%, 12.6%       8.28%, 12.58%
power, workload                            555.6 mW           558.7 mW
========================================== ================== ==================

The design-rule repair after the tree took the slew misses from 2,503 to 987
and the worst setup from -1,048 to -807.5 ps. Global routing overflowed more
(68,609), in M2 and M4 in the band beside the coefficient macros, where the
repair's buffers sit among the crossing nets. The worst setup path is still
tile 0's output through the scatter's choice into an owner bank's SRAM row
address, which the RTL of run 014 registers twice.
The routed top, with the router's markers in the band, is
``quena_pfe_routed_013.png``.

Own checks (``013/checks.txt``): the four-state check passes; the scan shift
simulation passes through the tile's 12 chains and the top's 124; fanout
(57), SLVT share (tile 21.4%, top 16.1%), tile utilization (64.9%) and the
top's channels (11.95 um) pass; flat timing fails at -800.9 ps (setup, func,
slow) and -93.3 ps of hold in shift mode at the fast corner; stage balance
fails at 247.2 ps. The clock-slew check does not apply, since the SDC sets
no clock-path slew limit.

Every miss stands in ``signoff/pending`` with its run 013 figure.

Not checked
-----------

The run is of commit 138c73b. The RTL changes of run 014 and the SRAM clock
choice of commit 4e566ad came after it, and no whole run of them exists.
