The floorplan check's M2 share, the owner banks' clocks and timing at global route
==================================================================================

What ran
--------

All figures come from run 028's ``tZ4`` (the RTL of commit 34e1d4d, run 024's
floorplan as changed in run 028, run 021's tile views) or from ``tA``, which
takes ``tZ4``'s placed database through the tree stage again with the owner
banks' register files clocked ahead (commit b68e4e3):

* the guides of ``tZ4``'s quick global route of the placed top, counted per
  cut and layer by ``scripts/reports/cut_usage.py`` (database guides);
* the global-route stage of the flow on ``tZ4``'s tree-stage database, with
  its design repair left out (commit a04d474), stopped in its hold repair;
* ``tA``'s tree stage, and three quick global routes of its database after the
  tree (M2 to M7 for signals, layer adjustment 0.25, ten congestion
  iterations): clock nets on M2 to M7; clock nets on M4 to M7, as the flow
  routes them; and clock nets on M2 to M7 with ``-resistance_aware``. Timing was
  read at the slow corner on each route's parasitics
  (``estimate_parasitics -global_routing``), beside the placement estimate
  with clock wires at M5's resistance, as the tree stage reads it;
* the tile's ``tool:`` row, ``signoff run --only rtl`` on run 021's tile
  under signoff 1.6d.

The floorplan check's M2 share
------------------------------

The check counted M2 at half of its derated tracks, a figure that no run had
measured, and on ``tZ4``'s placed top it failed at the band's cut at 184.1 um
(86%) while the global route overflowed there by about 20 edges. The guides
of that route give what global routing offers. At the cut at 131.7 um, where
the band is fullest, it carried across the band::

    cut um   region  layer  pins  passing  offered(M2 in full)   use
    131.7    band    M2      386     14         398               101%
    131.7    band    M4      347     12         373                96%
    131.7    band    M6      311      6         689                46%
    184.1    band    M2      329      3         408                81%
    184.1    band    M4      294      2         373                79%
    184.1    band    M6      478      1         689                69%

So the router fills M2 to all of its free tracks times 0.75, as it does M4,
and the check now counts M2 in full (commit 1ebe4a1). ``tZ4``'s placed top
passes at 74% at its worst cut (184.1 um), and run 014's placed top, whose
global route overflowed by 41,212 edges, still fails at 85%, 92% and 93% at
the cuts at 130, 182 and 234 um. The plan's table (Tracks across vertical
cuts) gives the new offer: 1,473 tracks in the band at a cut inside the
coefficient row, 2,588 in all.

The owner banks' register files
-------------------------------

In ``tZ4`` the tree stage inserted 12,960 hold buffers, 5,984 of them in the
east region. Followed to their sinks, 1,563 lie between the owner banks'
sum registers and the register files' write data, and 1,022 more behind the
gates on that path. The register files were clocked at the mean of the
registers around them, and their write data needs 50 ps of hold at every
corner. At the tree stage the write data had 293.6 ps of setup slack, the
write address 87.9 ps, the read address 77.9 ps and the read data into the
sum registers 11.3 ps. Both clock pins of each register file now aim 40 ps
before the registers around them (``SRAM_CLOCK_LEAD``), which keeps its read
and write in order. In ``tA``:

==========================================  =========  ========
after the tree stage                         ``tZ4``    ``tA``
==========================================  =========  ========
hold buffers                                 12,960     12,005
hold buffers in the east region              5,984      5,052
of them from the sum registers               1,602      1,130
quick global route overflow                  3,873      3,055
failing endpoints, placement estimate        641        635
worst slack, placement estimate              -93.5 ps   -93.5 ps
total negative slack, placement estimate     -9.5 ns    -9.3 ns
==========================================  =========  ========

The register files came 22 to 44 ps ahead of their registers (the second
pass's estimate), not 40 ps in every case, since the tree offers no earlier
net within reach of some. The
rest of the east region's hold buffers lie inside the scatter (entry to
payload entry, and the place buffers to the sent records), whose registers
spread over about 57 ps of clock arrival at the fast corner. The east
region still holds about 2,500 of the 3,055 overflowed edges, in the 17.3 um
between the two owner columns, where the west pair's and the east pair's
pins face each other.

Timing on global-route parasitics
---------------------------------

The global-route stage on ``tZ4`` started its setup repair at -593.7 ps with
2,028 failing endpoints (StTNS -53.8 ns) and ended after its 200 iterations
at -374.4 ps with 824 (-24.0 ns), held all along at ``scan_out[16]``, a tile
chain's end whose wire to the die edge it could not buffer. Its hold repair
then found 21,246 endpoints failing hold, against none after the tree
stage's repair, and after 250 iterations stood at -136.4 ps and -451 ns. It
was stopped: it does not converge.

The quick routes of ``tA`` show why. On their parasitics the clock reaches
the registers about 200 ps later than the tree stage's estimate, and spread
wider:

===================  ==================  ==========================
core_clk arrival,    placement estimate  global route, clock on M4
SS, mean (min-max)   (M5 clock wires)    to M7
===================  ==================  ==========================
dispatch             648 (557-708)       851 (709-963)
scatter              650 (459-687)       849 (680-938)
owner banks          648 (501-700)       847 (654-917)
lane queues          624 (472-667)       815 (658-879)
register block       664 (621-678)       813 (752-909)
===================  ==================  ==========================

The worst path, a lane queue's head to a dispatch issue record, reads
-638.1 ps (-116.3 ns in all, 1,821 failing endpoints). Its launch clock
comes 221 ps after its capture clock: one branch of the tree's first level
(``clkbuf_1_0_1``) takes 116.7 ps on its route, whose guides run 190 um for
pins 99 um apart. Its data runs from lane 7's queue at the west region's
north end through repeaters in the north strip, then down through the gap
between tile columns 0 and 1 to the band: that one net has 512 um of guides
between pins 146 um apart, and takes 559 ps. With clock nets on M2 to M7 the
route reads -625.3 ps (-164.6 ns), and ``-resistance_aware`` changed nothing
in the overflow (3,055). The tree stage balances a tree that global routing
then detours, so the global-route stage has to repair skew it cannot see
coming.

Where along the tree the difference grows, at each clock buffer's output,
global-route arrival less the tree stage's estimate (SS, clock on M4 to M7):

====================================  =======  ============  ===============
buffers                               count    mean          min - max
====================================  =======  ============  ===============
root delay buffers                    24       144.5         57.7 - 190.1
tree levels below the root            32       176.0         120.5 - 249.1
register leaves                       380      190.4         119.1 - 292.2
gated branches                        3,065    194.5         117.2 - 265.4
tile clock buffers                    8        141.8         118.3 - 167.4
owner and coefficient SRAM buffers    58       180 to 197    125.5 - 251.3
ring_clk leaves                       35       -0.7          -1.6 - 1.4
====================================  =======  ============  ===============

So the core clock loses 58 to 190 ps already in the chain of delay buffers
at its root, and the spread grows down the tree, while the ring clock's short tree
in the north-east corner matches its estimate within 4 ps. On the same route
the clock nets' guides run 2.12 times their pins' half-perimeter, the signal
nets' 1.51 times. The tiles lose about 50 ps less than the registers.

Two attempts at the clock's departure
-------------------------------------

Clock nets on higher layers, on ``tA``'s tree-stage database (quick global
route as above, timing at the slow corner on its parasitics):

==================  =========  ==========  ==========  =====================
clock layers        overflow   worst       total       leaves, route less
                               slack       negative    estimate
==================  =========  ==========  ==========  =====================
M4 to M7 (flow)     3,026      -638.1 ps   -116.3 ns   +119.1 to +292.2 ps
M5 to M7            3,719      -617.7 ps   -88.7 ns    +74.1 to +262.1 ps
M6 to M7            4,909      -608.4 ps   -68.9 ns    +22.7 to +163.7 ps
==================  =========  ==========  ==========  =====================

The departure shrinks but its spread stays about 140 to 190 ps, and the
overflow grows, so the flow keeps M4 to M7.

Balancing the register groups on the global route itself (``tC``): with
``CLOCK_BALANCE_ROUTE`` set, the tree stage routes the design globally once
after the tree is built (17 minutes), balances each register group to the
mean arrival on that route's parasitics, and routes again incrementally
after each pass. On ``tA``'s placement the route then reads, after the
tree stage: worst slack -532.2 ps (-638.1 in ``tA``), -91.2 ns (-116.3),
1,518 failing endpoints (1,821), overflow 3,325 (3,026). The balance still
leaves a register 207 ps from the mean on the route after its last pass,
and the tiles', SRAMs' and repair's changes come after it; the tree stage's
own repair, on placement estimates, then inserts 13,544 hold buffers
(12,005) and reads -122.6 ps. The option stays off in the flow: the tree
stage's hold repair and timing repair would have to read the same route.

The tile's ``tool:`` row
------------------------

``signoff run --only rtl`` on run 021's tile under signoff 1.6d reads as
before: 79 differences in 64 random runs, on ``u_table.t8_c0`` in cycle 0,
where the flow's register copies start from values of their own. The row
stays.

Not done
--------

No top of this commit was routed in detail or signed off; the global-route
stage was stopped in its hold repair, so no database past it exists. Open
next: the tree stage balanced on the parasitics that global routing gives
(or the clock routed before it is balanced), the lane records' path through
the north strip and the column gap, the 17.3 um between the owner columns,
and then the global-route stage, detailed routing, an ECO stage and
``make signoff``.
