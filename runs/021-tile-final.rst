Tile stage balance and final build
==================================

What ran
--------

``stage_slack.py`` was run again on run 015's routed trial to read the
paths of its slowest and fastest stages. Two changes of the tile's RTL were
then judged at placement, each by the Makefile's orfs call for pfe_tile with
NUM_CORES=4 from synthesis to ``3_place.odb``, read with
``stage_slack.py --placement --ideal-clocks`` as in run 015. The second
change was built to GDS by the Makefile's orfs call for pfe_tile with the
target ``finish`` (70 minutes, 52 of them in detailed routing), and its
Liberty views were written by the tile-abstract rule, each corner in an
OpenROAD run of its own
(``CORNERS=slow``, then ``fast``, then ``typical``). The build came from
commit 5c78f09. The tile's sign-off and its own checks ran on it at commit
df8f069, which adds only bench cases to that RTL.

Cause
-----

In run 015's routed tile the worst T9 path starts on a copy of the recoded
fraction, which ``pfe_tile_table`` registers at T8 for the partial products
of ``pfe_tile_interp``. Two inverters of 1x drive stand between the copy and
its first select gate::

    Fanout  Cap   Slew  Delay   Time  Description
        14 11.4  175.9   92.3  478.3 ^ u_table/_1220_/Y (INVx1_ASAP7_75t_R)
        12  9.5  138.1  118.3  596.7 v u_interp/_13595_/Y (INVx1_ASAP7_75t_R)
                                129.0   slack (MET)

Synthesis maps each module alone. It sized the inverter behind the copy in
``pfe_tile_table`` for one port load, and ``pfe_tile_interp``, which needs
the other polarity as well, added its own. The array also shared its module
with longer paths and was slowed to them (run 015). T8, the fastest stage,
is the table read from the segment copies, and has no work that T9 could
hand it, because c1 and c2 come out of that read.

Moves
-----

The first change moved the six digit copies and the rounding and recoding
of the fraction squared into ``pfe_tile_interp`` (commit ea0c6dd). The
square's T8 path then set the pace of that module, and the array was slowed
again: T8 148.9 ps, T9 156.6 ps, spread 193.5 ps, at 60.4% of the core at
global placement.

The second change (commit 5c78f09) gives each basis a module of its own,
``pfe_tile_interp_rows``, which registers its two copies of the recoded t
and tt at T8 and forms the T9 partial products and their reduction. The
rounding and recoding of the fraction squared went back to
``pfe_tile_table``. The tile keeps its 18 cycles, its registers and its
copies. Routed, the copy reaches its loads through one inverter::

        16 13.1  167.6  132.5  437.2 ^ u_interp/g_basis[1].u_rows/t8_fraction_digit[31]$_DFF_P_/QN
        13 10.7  124.9   77.1  514.3 v u_interp/g_basis[1].u_rows/_3848_/Y (INVx1_ASAP7_75t_SL)
                                304.6   slack (MET)

Results
-------

The placed columns are read with ideal clocks and placement parasitics, the
routed ones from each layout's extracted parasitics with the tree
(``5_route.odb`` of run 015, ``6_final.spef`` of this run). Each entry is the
stage's worst register-to-register setup slack at the slow corner.

======= =========== =========== =========== ===========
stage   015 placed  021 placed  015 routed  021 routed
======= =========== =========== =========== ===========
T2      233.2       268.1       180.5       211.0
T3      221.4       248.1       197.8       215.8
T4      248.7       208.0       230.8       192.4
T5      234.8       255.4       188.4       223.9
T6      317.8       320.8       277.4       297.1
T7      253.3       265.6       223.6       221.9
T8      340.4       310.7       304.8       266.7
T9      173.3       317.7       129.0       293.3
T10     306.1       306.2       280.6       272.5
T11     295.1       267.1       269.9       232.9
T12     284.1       281.2       246.0       253.2
T13     235.9       223.0       207.9       178.2
T14     214.8       247.0       196.3       201.0
T15     216.7       259.8       205.0       227.8
T16     295.4       287.0       281.1       264.0
T17     262.1       266.1       169.5       186.1
T18     300.4       289.5       205.5       241.9
spread  167.2       112.8       175.8       119.0
======= =========== =========== =========== ===========

The routed tile meets the 150 ps of the plan::

    internal stages: worst T13 178.2 ps, best T6 297.1 ps, spread 119.0 ps against 150 ps
    CHECK stage_slack pfe_tile: PASS spread 119.0 ps (T13 178.2 ps to T6 297.1 ps), 0 unmapped registers

``doc/tile_stage_slack.rst`` holds the per-stage table that the check
generated from this layout.

================================= ================== ==================
figure                            run 016            run 021
================================= ================== ==================
cells after synthesis             40,629             43,765
area after synthesis              5,375 um²          5,761 um²
logic cells over core, placed     58.0%              62.4%
logic cells over core, routed     63.1%              66.7%
setup WNS, SS, func               +22.5 ps           +37.5 ps
hold WNS, FF                      +7.5 ps            +6.0 ps
clock skew, latency               45.1 ps, 283 ps    33.0 ps, 281 ps
static drop                       0.38%              0.37%
power, stream workload            34.20 mW           36.51 mW
wire length                       152,956 um         165,949 um
router violations, DRC            0, 0               0, 0
worst fanout through buffers      58                 58
SLVT share of cells               not recorded       31.6%
stage slack spread                270.3 ps           119.0 ps
================================= ================== ==================

Sign-off
--------

The first sign-off of this build failed only on ``record``, because the
RTL of runs 015 and 021 moved five figures beyond 2% of those that run 016
recorded, and left ``rtl`` open::

    fail cell_area_um2: 6447, recorded as 6093.7 (within 122)
    fail power_mw: 36.51, recorded as 34.202 (within 0.684)
    fail synth_cells: 43765, recorded as 40629 (within 813)
    fail timed_endpoints: 25429, recorded as 23264 (within 465)
    fail wire_length_um: 1.6595e+05, recorded as 1.5296e+05 (within 3.06e+03)
    SIGNOFF FAIL pfe_tile (not signed off): 26 passed; failed: record; open: rtl; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A second run with ``--record`` wrote this build's figures to
``runs/signoff.csv`` and ended open on ``rtl`` alone::

    SIGNOFF OPEN pfe_tile (not signed off): 26 passed; open: rtl; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record

The ``rtl`` check still fails its random runs under signoff 1.6d, with the
same count as in run 016. The report names five of the differences, all of
them in cycle 0 on a register of the table read::

    fail random: 79 differences from the RTL in 64 random runs of 20000 cycles: u_table.t8_c0[24] in cycle 0,
    u_table.t8_c0[31] in cycle 0, u_table.t8_c0[32] in cycle 0, u_table.t8_c0[4] in cycle 0, u_table.t8_c0[51]
    in cycle 0 and 74 more

The next states of these registers are proved equal to the RTL, since none
of them is among the undecided points, and the flow's 33 register copies in
this build are all segment registers (``u_table/t7_segment[84]$_DFF_P__clone1``
and others), which feed that read. With the 33 copies merged into their
originals in a copy of this layout, the check passes (``0 differences from
the RTL in 64 random runs of 20000 cycles``), so the copies' own start
values are the whole difference.

The proof leaves 97 points undecided in both layouts, against 2 in run 016.
``points.txt`` lists carry-save row bits of the square, interpolation
and scaling arrays (``u_geometry.t5_rows``, ``u_interp.t9_linear_rows``,
``u_interp.t9_square_rows``, ``u_scale.t12_rows``, ``u_table.t7_square_rows``)
and 24 in ``pfe_tile_interp_rows``, each a bit of the seventh Booth digit of
t or tt (its negate and double bits in the copies, and its negate in the
last row), which is 0 for every operand.

Function checks
---------------

Bench, coverage (100% of lines, 99.96% of branches) and mutants pass, with
30 of 30 and 19 of 20 mutants caught. The bench's extreme case gained
Coulomb-only and C6-only pairs, found from the model, that catch the three
interpolation survivors of run 015. The one survivor, ``u_input.in_valid``
stuck at 0 in ``tail_valid & in_valid``, changes the queue only when a
record arrives in an enabled cycle with both queue entries full. A record
arrives two cycles after ``in_ready`` was 1, and ``in_ready`` is a copy of
the input enable, so a search of the queue's states under that rule never
reaches that case, and no bench that keeps the interface can catch it.
``four_state.sh`` and the scan shift of all 12 tile chains pass. The top's
function checks pass too (the bench at 6.75 pairs a cycle), with the two
reset survivors at tiles 5 and 3 that run 014 found. On this build's global
placement the flow check, the floorplan check (62.4%) and the tile's early
sign-off pass, as CI runs them.

What was not checked
--------------------

The top was not built with these tile views, so flat timing across the
tile boundary and the top's hold inside the tile were not judged. The tile
keeps 6.0 ps of hold at the fast corner, and flat timing has read hold
inside a block 4 ps to 6 ps worse than the block alone. The SLVT share is
31.6% against the limit of 32%. In both tight stages the launching register
is clocked later than the capturing one, T13 by 52 ps (30 ps after the
credit for the common path) and T17 by 57 ps, since the slot registers sit
on the free clock. The tree, not the logic, sets much of the remaining
spread.
