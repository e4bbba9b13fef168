Top placement
=============

What ran
--------

The top through detailed placement, on the tile's abstract from run 003's
flow (placed tile, ideal clock, one corner a session), at the slow and fast
corners, with scan flops, chains and clock gates in. Three floorplans ran.

The first (run 006a in the table) had a 523 by 282 um die with 10 um strips
north and south of the tile rows, tiles 4.32 um apart, 4.32 um between
coefficient pairs, lane pins over the whole west edge and no fences. Its
RTL still had 24 top chains, so it ran with the chain limit raised to 700
by hand, and the floorplan check failed on the 27 chains of 680 flops.

The design review of the larger tile then found the strips empty, the
band's east end an unnamed 62 um gap, the tile columns off the M5 tracks and
the owner columns too full (its findings C1, C2, C5 and C6). The second
floorplan answers them: the tile rows meet the core's north and south
edges, the band's channels are 11.94 um, the columns stand 103.68 um apart
on the 0.432 um grid, the owner columns are 12 um, and the band's two ends
are logic regions, the dispatch in the west end and the scatter's buffers
in the east end. Each lane queue is fenced in the slice of the west region
beside its pins. The die is 528.39 by 266.22 um.

Its stage check failed on the grid::

    CHECK FAIL: supply net VDD is not connected through the grid: PSM-0069
    violation type: Unconnected shape ... (136.6200, 111.5010) - (138.4560, 111.5190) on Layer M1

Between two coefficient pairs 4 um apart, the keep-outs left a 1.9 um row
slice that no M5 strap crossed. Pairs now stand 1.95 um apart, less than two
keep-outs, so no row remains between them; the owner pairs likewise.

The placer had also left the lane queues where it wanted them, at the band's
west end beside the dispatch, and not in the slices of the west region that
had been made for them: an inclusive region without a group is not read by
global placement. With exclusive fences and groups, global placement first
failed in detailed placement on 28 buffers toward the dispatch that it had
left over a tile (DPL-0036), and with 3.24 um strips beside the fences it
diverged (HPWL from 1.0e6 to 2.2e7 um, overflow held at 0.6 to 0.7). The
fences were dropped. The third floorplan instead puts the lane pins on the
middle 150 um of the west edge, centred on the band, where the queues
gather.

Figures
-------

====================================== ============= ============= =============
figure                                 first         second        third
====================================== ============= ============= =============
cells after placement                  96,623        94,113        90,379
utilization (cells, taps, macros)      69.7%         73.1%         73.0%
global placement overflow              0.10          0.10          0.10
setup WNS, slow corner                 -321.7 ps     -352.9 ps     -279.4 ps
setup TNS                              -1,987 ns     -1,267 ns     -985 ns
setup TNS without scan_en paths        -443 ns       -206 ns       -145 ns
hold WNS, fast corner, ideal clocks    -7.3 ps       -7.6 ps       -7.9 ps
stage checks, floorplan check          chains fail   grid fails    pass
====================================== ============= ============= =============

Worst paths
-----------

No timing repair runs before the clock tree, so these are the paths that
repair must take on, by group (third floorplan, slow corner):

=============================================== ============ ===========
start to end                                    endpoints    worst slack
=============================================== ============ ===========
scan_en to every scan enable and clock gate     about 15,700 -279 ps
lane_data to the lane queues                    1,570        -96 ps
scatter to the owner banks                      760          -69 ps
export (draining) to the dispatch               320          -235 ps
export (draining) to the lane queues            104          -271 ps
lane_valid to the lane queues                   48           -130 ps
export_ready to the dispatch                    6            -75 ps
lane queues to lane_credit                      4            -138 ps
=============================================== ============ ===========

The scan enable has a placement-stage buffer chain of fanout 50 over the
whole die; it needs a tree, which timing repair after the clock tree builds.
The lane inputs keep 35% of the period; with the pins spread over the whole
west edge placement left one wire stage of about 200 ps between pin and
queue (-179 ps), and with the pins beside the band -96 ps. ``u_export/draining``
crosses the die from the east region to the dispatch and the lane queues in
one cycle, about 450 um, through deep logic; it is the one group that the
floorplan cannot fix. The scatter's path to the owner banks fell from
-317 ps to -75 ps once the scatter sat in the band's east end next to the
owner banks. Fast-corner hold misses are on the owner-bank macros' write
data, which need 58 ps of hold.

Congestion by cut
-----------------

The floorplan check counts, at each vertical cut through a tile column, the
nets whose pins lie on both sides against the horizontal tracks that run
past every block of the tile array: M2 and M4 in the band's two channels
and M6 over the whole band, less the supply straps (third floorplan)::

    cut x um     nets     M2     M4     M6   free    use
    29.9         1133    589    543    954   2086    54%
    78.5         1439    589    543    954   2086    69%
    182.2        1562    597    543    954   2094    75%
    285.8        1447    597    543    954   2094    69%
    389.5        1401    589    543    954   2086    67%
    438.1        1474    589    543    954   2086    71%

Every cut is within the 80% target; the second floorplan had reached 79%
at two cuts. The first floorplan counted the strips and the gaps between tiles as well, which
read 24% to 40% for the same nets. Global routing has not been run.

Left open
---------

``u_export/draining`` needs a register on its way west, which is an RTL
change. The scan enable, lane input and owner-bank hold paths wait for
the clock tree and timing repair.
