The top's worst paths after the tree, class by class
====================================================

What ran
--------

Every trial synthesized the top again from the RTL of the commit named, and
placed it on the floorplan of run 024 (owner pairs 32 um apart) with the
tile views of run 021, in build folders of their own, with the Makefile's
orfs call for quena_pfe:

* ``tA``: commit 3f0a96e (the gather's select registers in each pair, the
  dispatch's run state at the last gate). Placed, tree stage, then global
  route with the stage's repair.
* ``tB``: ``tA``'s synthesis with the whole dispatch fenced into the band's
  west end. Placed and tree stage (stopped during the stage's repair). Not
  kept.
* ``tC``: commit f6d7b0b (each coefficient write registered beside its
  pair). Placed and tree stage.
* ``tD``: the issue registers loaded at every edge (commit 3acfe25), with
  the dispatch but its issue registers fenced into the band's west end.
  Placed. The fence was not kept.
* ``tE``: commit f462c7c (the owner banks' forwarding choice registered).
  Placed, tree stage, global route with the stage's repair.
* ``tEd``: a copy of ``tE``'s tree stage, globally routed without the
  stage's repair and then routed in detail on 8 threads, bounded at seven
  iterations (0 to 6), to see how the router meets what is left.
* ``tF``: commit 3f5952d (the box lengths copied beside each tile column).
  Placed, tree stage, global route with the stage's repair.
* ``tG``: ``tF``'s placement, tree stage with the clock hooks of commit
  cd85dee.

The paths below were read at the slow corner on the tree stage's database
with placement parasitics and the propagated clock (``report_checks`` in
OpenROAD, the worst 400 endpoints grouped by register name), unless the
global-route stage's own log is quoted. Placed databases were globally
routed without the tree (``global_route -allow_congestion``, ten congestion
iterations, the flow's 0.25 layer adjustment) to judge congestion.

The gather's bank number
------------------------

Run 024's worst endpoint during the global-route stage's repair was tile 0's
``in_coeff``: gather lane 0's bank register drove the masks of all eight
coefficient pairs (an INVx11 and three BUFx16f, about 410 ps before the
first OR stage; -262.7 ps on ``og32``'s tree stage). Each pair now decodes
every lane's bank into two select registers of its own, loaded on the
lane's gated read clock at the same edge (128 registers in place of 32). In
``tA`` no ``in_coeff`` endpoint is among the worst 400 after the tree. At
global route with the stage's repair, ``in_coeff`` came back through a
different cause (below).

The dispatch's enables
----------------------

``og32``'s tree stage read -132.7 ps at the dispatch's head clock-gate
enable from the ``run`` register at the east end: three repeaters, then the
whole choice. The choice is now computed as if the dispatch ran, and the run
state enters at the last gate (the same function; the bench, coverage and
mutants pass). In ``tA`` the worst endpoint of the tree stage's repair was
still a head gate enable, now from a head's bank register through the
choice (-247.2 ps)::

    777.9   u_dispatch/g_head[5].bank[1]/CLK
   1549.8   the choice, to the take of head 7
   1691.7   three repeaters to clone_1_u_dispatch/g_head[7].u_gate.u_icg
   1465.7   required: the gate's clock at 592.4 ps, 64 ps of setup

Global placement drew the head and issue registers of lanes 2, 3, 6 and 7
up to 390 um east along the band toward their tiles, and the flow copied
their clock gates for each 60 um part of their registers, so the enable had
to reach gate copies far from the choice. The issue registers' gates had
the same cause (-250.5 ps).

* The issue registers now load at every edge, without a clock gate (commit
  3acfe25): the gather's read stage takes them only at the edge after an
  issue, so they need no enable.
* Fencing the whole dispatch into the band's west end (``tB``) kept the
  heads in the band's west end (x = 29 to 117 um), and the tree
  stage's repair then worked on the scatter, not the dispatch; but every
  record then left the west end at one cut, and global routing of the
  placed top overflowed by 7,585 against ``tA``'s 2,955 (black at the west
  end's east edge, ``x`` about 117 um, and at the north strip's east end).
  Fencing all but the issue registers (``tD``) piled the issue registers at
  the fence's edge (``x`` = 118 to 158 um): 48,341. Neither fence was kept,
  so the heads' gate enables remain a class of their own.

The coefficient writes
----------------------

In ``tA``'s tree stage the worst path of the worst 400 ran from the register
block's ``coeff_write_bank`` through two strip repeaters to the bank decode
that chooses the address in front of each SRAM (-313.7 ps at bank 1's
``addr_in``). Each pair now registers its banks' strobes, the address and
the data beside its banks (commit f6d7b0b). In ``tC`` no SRAM address,
enable or write-enable endpoint is among the worst 400 (-35.5 ps of hold
left at a bank address after the stage's hold repair).

The owner banks' forwarding
---------------------------

The owner banks' sums missed by up to 283.0 ps after the tree in run 024's
``og32`` and by 445.1 ps after placement's design repair in ``tA`` (ideal
clocks): a written-valid register and two 7-bit row comparisons chose the
adder's base word for 128 bits before the adder. The choice is now
registered from the arriving row a cycle ahead (commit f462c7c).

The box lengths
---------------

In ``tC`` the box lengths were the worst class, -303.1 ps at tile 1's
``box_x``: from the register block through the north strip and its
repeater, about 600 ps of wire, into a tile that needs them 19 ps before its
clock pin. Each tile column now has a copy of them (commit 3f5952d).

Tree stage and global route
---------------------------

Congestion fell with the changes. Global routing of the placed top
without the tree, and of the tree stage's database without the stage's
repair (``tEd``, a copy of ``tE``)::

    trial            og32    tA      tB      tD      tE      tF
    placed           3,203   2,955   7,585   48,341  655     972
    after the tree   7,086   7,606   --      --      1,605   --

After the tree, ``tE``'s overflow is M4 405, M3 384, M6 345, M5 187, M2 147
and M7 137 (``quena_pfe_grt_025_vertical.png``,
``quena_pfe_grt_025_horizontal.png``; placed top
``quena_pfe_placed_025.png``). The band's channels beside the coefficient
banks and the tile-column gaps are red but mostly within capacity. Of the
1,543 overflowed edges in the stage's congestion report, 536 lie in the
south strip below tile column 1 (x = 200 to 250 um), where the coefficient
writes' repeaters and the outputs of tiles 4 to 6 run, about 340 at the
east region's west edge beside the owner banks (x = 450 to 500 um,
y = 75 to 150 um), and about 410 in the band between x = 100 and 200 um,
where the records leave the dispatch.

The project's floorplan check fails on both placed tops, at the band's cut
at x = 184.1 um (between the taps of tile columns 0 and 1)::

    trial   band nets   offered   use   (og32: 79%, passing)
    tE      1,043       1,266     82%
    tF      1,020       1,266     81%   FAIL band at the cut at 184.1 um is 81% full

``scripts/reports/cut_sources.tcl`` at that cut counts 1,604 nets in ``tE``
(1,641 in ``og32``): records in transit 553 (lane queues 196, head
registers 128, issue registers 229; 520 in ``og32``), the pairs' chain
218, the outputs of tiles 0, 1, 4 and 5 364 (in the strips), the dispatch's own nets 91 and
bank addresses 27. Six lanes' records (about 120 bits each) must pass this
cut on their way to tile columns 1 to 3, whichever pipeline stage carries
them, so the band nets alone fill about 80% of what the band offers there.
Global routing overflows far less than before on the same tops, so the
check's limit and the router's verdict now disagree; the check is the
plan's and stays, and ``make top-place`` stops on it.

The tree stage's own repair works on the worst 5% of endpoints, on the
placement estimate; after it, at the slow corner::

    trial   worst setup   endpoint                                        hold left
    tA      -252.9 ps     a dispatch head's gate copy (enable)            48.4 ns
    tC      -215.6 ps     an issue register's gate copy (enable)          35.1 ns
    tE      -241.5 ps     a lane queue entry's gate (lane_valid)          25.9 ns
    tF      -228.2 ps     dispatch bank address, from the run register    81.9 ns

The worst 400 endpoints, grouped by register name, at the slow corner with
placement parasitics after the tree::

    tE   box lengths at the tiles                  -333.0 ps (fixed in tF)
         scatter's first places                    -266.1 ps
         lane queue entry gates (lane_valid)       -246.2 ps
    tF   coefficient write strobes at the pairs    -277.2 ps
         dispatch step_done                        -249.6 ps
         scatter's first places                    -246.7 ps
         dispatch bank addresses                   -243.1 ps
         lane queue entry gates                    -230.0 ps
         owner sums                                -221.6 ps

Two of ``tF``'s classes come from the clock: the register block's registers
are clocked at 931 ps and 916 ps on those paths against 739 ps and 730 ps
at their captures. ``scripts/reports/clock_groups.py`` (slow corner,
placement estimate) reads::

    trial   mean      beyond 46.9 ps   farthest        tile registers (+269 ps)
    tE      752.2 ps  199              +120.5 ps       618.6 to 762.3 ps
    tF      793.7 ps  351              +82.2 ps        714.1 to 890.0 ps

against 4 beyond 46.9 ps in run 023. The ungated tree grew from 1,031
registers to 2,007 with the issue registers loaded at every edge and to
2,247 with the box copies, and the tree stage did not bring the new ones
to the mean: the farthest are the register block's counters, box and
coefficient-write registers at the east end.

Global route with the stage's repair (``tA``): design repair inserted 774
buffers (7,689 overflowed edges after its incremental route). Timing repair
started at -455.2 ps on 8,591 failing endpoints and ended, after 2,300
iterations, at -345.3 ps with 263.3 ns of endpoint TNS, held most of that
time at tile 2's ``in_coeff`` (-325.1 ps). Hold repair then found 21,404
failing endpoints and held at -133.3 ps on the scan input of the dispatch's
``bank_read[3]`` for 3,300 iterations (75.9 ns of hold TNS); the trial was
stopped there, before the stage's last incremental route. On ``tA``'s tree
stage the same ``in_coeff`` path reads -118.6 ps: bank 0's SRAM is clocked
at 802.9 ps, while tile 2's clock pin is at 287.6 ps, so its registers
(269 ps inside) capture at about 557 ps. The tree stage's hook had
estimated the SRAM at 702 ps and moved the tile to a net about 555 ps
against a target of 654 ps. The coefficient chain needs the tiles'
registers later than the SRAMs, not 250 ps earlier.

The tile hook's choice was wrong in itself: after the tree, the flow picks
each tile's and each SRAM's clock net again from the measured arrivals,
and it moved a chain even when staying was nearer the target, since the
tile's present net was not among the candidates and the SRAM's paid its
own distance again. In ``tA`` tile 2 moved from 59 ps after its target to
99 ps before it and tile 6 from 45 ps to 127 ps after; in ``tE`` and ``tF``
two tiles each moved away from their targets, and in ``tE`` two SRAMs. A
move must now come nearer (commit cd85dee). ``tG``, ``tF``'s placement
with that hook, leaves no tile and no SRAM farther from its target than
before (tiles: 5 stay and 3 come nearer, all within 22 ps of their targets; SRAMs: 42
stay and 22 come nearer). Its tiles' registers lie at 714.1 to 801.3 ps
against ``tF``'s 714.1 to 890.0 ps, 315 registers lie beyond 46.9 ps of the
mean (351 in ``tF``), and the tree stage's repair ends at -211.5 ps (-228.2
ps in ``tF``), at a scatter first place. Among its worst 400 endpoints no
``in_coeff`` appears; the coefficient write strobes at the pairs lead at
-275.4 ps, from the register block clocked late, then the lane queues'
entry gates (-230.2 ps), the dispatch's ``step_done`` (-228.3 ps) and the
scatter's first places (-225.8 ps).

``tE`` and ``tF`` ran the global-route stage with its repair (4 threads),
beside the detailed route of ``tEd``; both were stopped during timing
repair, after about 1,660 of its iterations::

    trial   after the tree   after design repair   repair start        when stopped
    tE      1,605            1,721 (776 buffers)   -455.5 ps, 9,920    -307.2 ps, 641.3 ns (1,666)
    tF      3,807            4,052 (717 buffers)   -471.6 ps, 3,809    -339.0 ps, 188.8 ns (1,661)

(overflowed edges; worst setup and failing endpoints at the start; worst
setup, endpoint TNS and iterations when stopped.) ``tE``'s repair held from its 394th
iteration at a lane queue's entry gate (lane 5, entry 5): ``lane_valid``
arrives 609.4 ps after the mean clock edge by the port budget, and the
gate's clock comes 235.6 ps before that edge, so with the gate's 81.3 ps
of setup and 28 ps of uncertainty the path is 16.8 ps short before any
gate (-208.5 ps on ``tF``'s tree stage with placement parasitics). ``tF``'s held at a dispatch head's record
register, whose lane queue read pointer drives the queue's output select
through seven repeaters and reaches the head through eight more (+14.4 ps
at the tree stage, -339.0 ps with global-route parasitics). ``tF``
overflows more than ``tE`` after the tree (3,807 against 1,605, placed 972
against 655); the box copies' strip repeaters are the only change between
them, and the two overflows were not compared region by region.

Detailed route
--------------

``tEd`` routed ``tE``'s global route (without the stage's repair) in
detail on 8 threads, bounded at seven iterations (1 h 37 min, 27.0 GB;
``quena_pfe_routed_025.png``)::

    iteration     0       1       2       3      4     5     6
    violations    50,628  11,854  10,763  1,941  843   557   418
    run 024       64,323  13,047  9,993   1,948  1,174 1,102 --

    Viol/Layer      M1  M2  V2  M3  V3  M4  V4  M5  M6  V6  M7
    CutSpcTbl        0   0   0   0   8   0  15   0   0   3   0
    EOL              0   5   0  10   0  10   0   1   1   0   0
    Metal Spacing   22  12   0  28   0   7   0   2   2   0   5
    Short            0  33   2  27   0  16   2   8  50   0   3
    eolKeepOut       0  39   0  33   0  58   0  16   0   0   0

334 of the 418 lie within x = 400 to 500 um, y = 100 to 125 um, where the
band's east end meets the east region and the scatter's entry takes the
outputs of the south tiles, and 51 in the south strip below tile column 1;
50 involve a supply net (645 M6 shorts against the supply straps in run
024). It is not a sign-off database: the global-route stage's repair did
not run on it.

What is left
------------

* The clock: the register block and the new ungated registers come up to
  83 ps after the mean (``tG``). The tree stage's balance of the ungated
  tree is the next change.
* The scatter's first places and sent records: each choice reaches about
  120 registers through a chain of a dozen repeaters that placement's
  design repair built along the registers.
* The lane queues' entry gates: a lane input has 35% of the period, and the
  gate's clock comes about 235 ps before the mean clock edge, so the global-route
  stage's repair cannot mend them (-307.2 ps on ``tE``); registering the
  lane's valid before the gates, or gating with registered signals only,
  changes the lane interface's timing or the queue, and is a design
  decision still to be made.
* The dispatch heads' record paths from the lane queues' output selects
  (-339.0 ps at global route on ``tF``).
* The dispatch heads' gate enables, the tiles' ``out_ready`` from the
  scatter across the die, and the owner sums.
* The band's use at x = 184.1 um in the floorplan check.
* The detailed route's last violations at the band's east end, where the
  south tiles' outputs enter the scatter.
