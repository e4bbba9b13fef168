Tile register cloning and top trials
====================================

What ran
--------

Run 012 is the development work beside ``make signoff`` of run 011, each in a
build folder of its own, not from a clean checkout:

* three tile builds from the floorplan to GDS, on the tile synthesis of run
  010 (the RTL and the synthesis settings are unchanged since), each on four
  or five threads: ``tile12`` with register cloning and the inner M5 straps
  cut back at the north edge (commit b3bcabd plus the cloning script),
  ``tile13`` with the slew margin as well (stopped in its clock-tree stage
  when run 011's tile showed the drop below), and ``tile14``, the flow of
  commit 127dd9d, which later commits leave unchanged for the tile;
* the tile's whole sign-off on ``tile14``, run twice from a clean clone of
  main whose ``build/pfe_tile`` points at it: first at commit 8998de9, then
  at commit 7772af1, which removes the pending rows that no longer fail,
  with ``--record``;
* two top trials through global routing on four or five threads:
  ``toptrial`` at commit 728edac, on a copy of run 010's tile abstract whose
  pin shapes were moved to where the new floorplan puts them (so it cannot
  be rebuilt from committed files; run 011 repeats it from them), and
  ``top13`` at commit 8998de9 on run 011's tile.

Tile
----

Register cloning (``flow/common/clone_registers.tcl``, commit 127dd9d)
runs after global placement. It found 36 interpolation registers, all
copies of ``u_table``'s segment register, whose loads through their
repeaters exceeded 56; it took away 111 repeaters and added 36 copies. The
slew margin of 10% answers run 011's tile, where sign-off read 13 scan-enable
pins at up to 326.7 ps against 320 ps. The output pins on the north edge
now keep to M5 tracks clear of both strap pairs, and the inner pairs run to
the north edge again: cut back there in run 011 they raised the drop to
0.66%.

Sign-off of ``tile14`` at commit 7772af1 (``012/pfe_tile_signoff.txt``)::

    SIGNOFF OPEN pfe_tile (not signed off): 25 passed; open: rtl

=================================== ============ ============ ============
figure                              run 010      run 011      run 012
=================================== ============ ============ ============
setup WNS, SS, func                 +22.7 ps     +26.0 ps     +24.7 ps
hold WNS, FF                        +10.5 ps     +9.9 ps      +9.5 ps
static drop, VDD                    0.36%        0.66%        0.46%
worst slew against 320 ps           320.6 ps     326.7 ps     met
power, stream workload              33.6 mW      34.0 mW      34.4 mW
utilization (sign-off)              64.2%        65.0%        65.2%
DRC, LVS, routing                   clean        clean        clean
=================================== ============ ============ ============

The one open item is the random part of ``rtl``: its 64 random runs start
the 36 copies from random values of their own rather than their originals',
so ``u_table``'s T8 registers, which read the segment copies, differ from the
RTL in cycle 0 (80 differences; the five that the report names are all in
cycle 0). ``equiv`` proves the final netlist equal to the synthesized one
with the copies, and the scan shift check finds each copy's data, scan
input, scan enable and clock on its original's drivers. The row stands in
``signoff/pending`` with a reason that starts with ``tool:``.

The own checks on ``tile14`` (``012/pfe_tile_checks.txt``): fanout passes
(57 loads at most, against 98 in run 010), scan shift passes on all 12 chains
with the 36 copies off the chains, SLVT is 21.4%, utilization 64.9% and the
clock slew check has no SDC limit; the stage balance still misses with a
spread of 247.2 ps (T12 107.1 ps to T17 354.2 ps).

Two project checks failed on the copies and were changed so that a copy
counts only where it is one: the scan shift check and the floorplan check
now accept a scan flop on no chain whose master and whose data, scan
input, scan enable and clock drivers, through buffers and inverters, equal
a chained flop's. Both still fail when a copy's scan enable is moved to
another net (a fixture case of the scan check's tests, and a rewired
database for the floorplan check).

Top trials
----------

``toptrial`` took run 010's top flow to global routing with the tiles'
outputs on their north edge. Total overflow fell from 99,802 to 47,670
(M2 12,309, M4 26,546, M6 7,694), and M7 carried 6.2% of its tracks
against 2.4%; the band still overflows between x = 120 and 360 um, where the
coefficient macros stand.

``scripts/reports/cut_sources.tcl`` counts the nets across a vertical cut
by the register or block that drives them, followed back through
repeaters. On the placed top of run 011, at the middle cut (x = 240 um,
1,904 nets, of which the four tiles' 470 outputs now run in the strips)::

    u_gather/g_bank.u_ram            455   coefficient words
    u_dispatch/g_issue.record        277   issue records
    u_dispatch/g_head.record         102   head records
    u_gather/g_lane.record            92
    u_dispatch/bank_address           62
    u_registers/box_x, _y, _z         60
    u_registers/coeff_write_data      34
    other                            286

The coefficient words are the largest share: synthesis maps each lane's
16-to-1 select to one-hot NAND terms, and placement gathers each bit's terms
for all lanes in one spot near the band's middle, so that every bank's word
crosses it. Selecting each half of the banks in its own half of the band
would let at most four words cross the middle each way, which needs the
select written in two levels in the RTL. Both the gather's select and the
scatter's path below are changes to the frozen RTL and are left for the next
pass.

``top13`` added a design-rule repair after the clock tree that breaks wires
over 100 um (commit 8998de9). It inserted 3,413 buffers on 3,222 nets.

==================================== ================ ================
figure                               run 011          top13
==================================== ================ ================
setup WNS after the tree and repair  -628.8 ps        -615.1 ps
setup TNS after the tree and repair  -1,574 ns        -1,094 ns
failing setup endpoints              12,388           4,729
hold WNS after repair                -168.4 ps        -168.4 ps
hold buffers                         6,616            10,499
total overflow, global route         55,536           67,074
setup WNS at global route            -1,086.9 ps      -1,027.3 ps
setup TNS at global route            -2,788 ns        -2,903 ns
scan_en path at global route         -607.7 ps        -546.2 ps
==================================== ================ ================

The worst paths at global route run from a tile's output register to an
owner bank: the record now climbs to its strip, runs east and comes back
down, about 500 um, and crosses the scatter's request, grant and accept
logic into the owner bank's input clock gate and SRAM address in the same cycle (run 011: tile 0
to owner bank 5's input gate, -1,086.9 ps). The trial was stopped after
global routing.
