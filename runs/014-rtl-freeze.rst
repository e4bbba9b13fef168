RTL freeze after the top's first routed timing
===============================================

What ran
--------

Run 011 routed the top for the first time, and its worst paths called for
three RTL changes at the top. Each was tried in a top trial from synthesis
to placement on four threads, on the tile of run 012 (build ``tile14``, whose
views were written for the trials one corner per session), each in a build
folder of its own:

* ``top14`` at commit dd613ec: a register at the scatter's entry for each
  tile, the entry being the newest of three places;
* ``top15`` at commit 0a5bdf2: the scatter's choice registered as well, so
  the record crosses to its owner bank in a cycle of its own;
* ``top16`` at commit 532c5fa: each bank chooses among its pair heads
  whether or not their tiles are ready, so that a tile's ``in_ready`` reaches
  only its own lane's issue.

A fourth change, commit 261a9e6, registers dispatch's per-lane events before
they are counted. It answers the worst path left in ``top16``, and ``top17``
placed it at commit 56873d9, whose RTL is that of 261a9e6.

The figures below are each path group's worst setup slack on the placed
database, with ideal clocks, placement parasitics and the slow corner, as
reported by OpenSTA's ``find_timing_paths`` from one group of cells to the
other. They leave out the clock tree, which run 011 showed adds several
hundred picoseconds on the long paths after routing.

==================================== ========== ========== ========== ========== ==========
placed worst setup slack, SS         run 011    top14      top15      top16      top17
==================================== ========== ========== ========== ========== ==========
tile output to scatter               -577 ps    -54 ps     +68 ps     +66 ps     +92 ps
tile output to owner bank            -704 ps    none       none       none       none
scatter to owner bank                -267 ps    -366 ps    +191 ps    +228 ps    +207 ps
owner bank to owner bank             -5 ps      -2 ps      +13 ps     +23 ps     +30 ps
tile ``in_ready`` to dispatch        -281 ps    -245 ps    -221 ps    -93 ps     +92 ps
gather to tile                       -48 ps     +32 ps     +28 ps     +16 ps     +55 ps
==================================== ========== ========== ========== ========== ==========

With the entry alone (``top14``), the worst scatter path ran from an entry
register through the choice to an owner-bank SRAM's row address (-366 ps):
the choice crosses the die twice and the record once more. With the choice
registered (``top15``), the scatter meets timing at placement. In ``top16``
the worst ``in_ready`` path left is tile 3's ready line into dispatch's count
of flush events (-93 ps), through an eight-lane population count, and lane
3's head clock gate (-38 ps). Commit 261a9e6 takes the count off that path,
and in ``top17`` every group meets timing at placement; the worst setup
slack left there is -163 ps, on the paths to the ``lane_credit`` and
``export_valid`` output ports.

The three changes cost one edge each at the scatter and none at dispatch: a
pair reaches its owner-bank write at edge 27, against the limit of 28. The
membrane workload's sustained rate is 6.75 pairs a cycle in the top bench's
workload run (6.78 with the scatter changes alone, 6.68 before them), with a
drain of 1,050 cycles and a whole-step rate of 5.69. The cycle model gives
the same rate and the same 1,938 conflicts, which the workload run now
checks exactly. The scatter registers brought the top's ``core_clk`` scan
flops to 17,281, which needs 30 chains of at most 600: the top now has 127
scan ports, with the ring chain on port 126.

Function sign-off on commit 261a9e6 (``signoff run signoff/quena_pfe.toml
--only lock,design,bench,coverage,mutants``)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 90 (control): rtl/pfe_tile_control.sv:60 ...
            note: survivor 108 (control): rtl/pfe_tile_control.sv:120 ...

SRAM clocks
-----------

Run 011 clocked owner bank 7's SRAM from a leaf 66 um away, and its routed
clock came 480 ps after its registers' (hold -379 ps at the SRAM's write
data, setup -602 ps from the SRAM's read data). Commit 4e566ad lets up to
four SRAM buffers share a leaf, tries leaves within 40 um first, and puts up
to three buffers in series where the leaf is early. In ``top14``'s clock
tree stage every owner-bank SRAM took a leaf within 26 um. In ``top16``'s,
with the buffers in series counted in the choice, every owner-bank SRAM took
a leaf within 30 um, whose arrival plus its buffers' 25 ps each came within
51 ps of the mean arrival of the registers around the SRAM (estimated at
placement parasitics).

What changed nowhere
--------------------

The gather's coefficient select was not split into two levels. A register
there would make the record reach the tile three edges after its issue, so
the tile's input skid queue would need three places and the tile a new
build. At placement the gather-to-tile group meets timing in every trial,
and what remains of it is a matter of the band's congestion.

After the tree
--------------

``top16`` went on through the clock tree and global routing (the top's
global-route stage skips timing repair, as in run 011). Its total overflow
is 41,212, against 55,536 in run 011 and 68,609 in run 013 on the earlier
RTL. With propagated clocks and global-route parasitics, OpenSTA reads:

========================================== ==========
``top16`` at global route, SS              slack
========================================== ==========
worst setup, ``scan_en`` to scan enables   -855 ps
worst setup between registers              -640 ps
tile output to scatter                     -356 ps
scatter to owner bank                      +35 ps
owner bank to owner bank                   -397 ps
tile ``in_ready`` to dispatch              -43 ps
gather to tile                             -361 ps
worst hold                                 -327 ps
========================================== ==========

The worst register path runs from a scatter entry to a tile's registered
accepted record, inside the scatter, which met timing at placement: between
placement and global route it lost about 700 ps to the gated branches of the
tree and to the long wires of the choice, which the global route stage does
not repair. The scan-enable tree still misses by up to 855 ps. These belong
to the closure of the top's clock tree and repair, not to the RTL.

Not checked
-----------

No trial of the new RTL was routed in detail, so its routed timing and the
hold at the owner banks' SRAMs with the new clock choice are not known.
``make signoff``
of run 013 ran on commit 138c73b, before these changes.

RTL freeze
----------

The RTL is frozen at commit 261a9e6. The outlines that a tile utilization of
58% gives are unchanged by these changes, which touch only the top: tile
100.44 by 100.44 um (10,088 um²), top 533.79 by 292.68 um (156,230 um²).
