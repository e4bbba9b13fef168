The top's classes after the tree: repair chains, port enables and the dispatch
==============================================================================

What ran
--------

Run 025's last tree stage (``tG``) was read again class by class, with the
clock wires estimated on M5's resistance as the flow's tree stage does, and
every class was traced to its cause. The fixes below were then tried in
trials of the top, each synthesized again and placed on run 024's floorplan
with run 021's tile views, in build folders of their own:

* ``rd``: design-repair experiments on ``tF``'s global placement (run 025),
  placement estimate, ideal clocks: the stock repair, ``set_max_fanout 12``,
  and fanout trees from 17, 33 and 65 loads before the repair.
* ``tH``: commits cccfc9b, 98e7a64, 8ecd5e1 and 66fd620 (below), fanout trees
  from 65 loads, the coefficient-write registers in the south strip. Placed,
  tree stage; its global route (18,129 overflowed edges after the tree) was
  stopped.
* ``tH2``: ``tH``'s placement, tree stage with each clock gate's registers cut
  into parts of at most 48 (a first try with 12 is described below).
* ``tJ``: ``tH``'s synthesis, with the dispatch but its issue registers fenced
  into the band's west end and each lane's issue registers put halfway to
  its read stage after global placement. Placed, stopped there.
* ``tK``: commit 96eba6e (the head's record held in the lane queue). Placed,
  tree stage.
* ``tL``: the RTL of commit 60a7595 (every RTL change below), fanout trees
  from 65 loads, the write registers' inverters moved with them, and each
  clock gate driving its branch's first four buffers. Placed, tree stage.
* ``tL2``: ``tL``'s placement, tree stage with the branches as before
  (commit 59bbf74's flow). Global route with the stage's repair.
* ``tM``: ``tL``'s global placement, with fanout trees from 33 loads (commit
  91a94ac, this run's flow). Placed, tree stage, global route with the
  stage's repair.
* ``tN``: ``tM``'s flow with the choice-decided clock gates replaced by
  register enables (below). Synthesized, placed, tree stage; not kept.

Paths were read at the slow corner with placement parasitics and the
propagated clock (clock wires on M5, ``report_checks``, every failing endpoint
grouped by register name) unless a stage's own log is quoted.

The classes of run 025
----------------------

``tG``'s tree stage, read this way, had 2,502 failing endpoints, -225.5 ps
worst and -201.7 ns TNS (-275.4 ps and -265.2 ns with the platform's clock
wires)::

    class                                            count   worst ps   cause
    gather write_here (pair write strobe)              9     -225.5     register block 400 um east, clocked late
    lane_credit outputs                                8     -212.3     port enable from the die's middle
    scatter place 0 (first)                          713     -211.2     the grant's select through repeater chains
    dispatch step_done                                 8     -205.5     export_ready across the die
    lane queue entry gates                            48     -205.0     lane_valid in the gate's enable
    dispatch head gates (copies)                       8     -200.4     the choice, to gate copies far east
    lane queue count, credits                         48     -194.0     the dispatch's choice
    dispatch bank_address                            103     -187.2     the run bit from the east end
    register block counters                           27     -178.5     the tiles' valid lines, ORed across the die
    scatter sent_record                              594     -174.6     the grant, repeater chains
    owner sums                                       331     -171.3     take_sum through 5 repeaters in series
    export words                                     306     -143.5     the bank select through 14 repeaters in series
    tile out_ready, rst_n                              5     -140.1     the scatter's ready register; the reset net

The lane credit path ran from the core reset synchronizer's asynchronous
stage at the die's middle, through five repeaters, to the port gate at the
west edge (``u_core_reset/assert_stage[1]`` to ``lane_credit[0]``: 80.4 ps
clock to output, 304 ps of wire, -212.3 ps). The export's gate, at the east
edge, met by 12.9 ps on the same kind of path.

Design repair builds chains
---------------------------

Placement's design repair (``repair_design`` at ``3_4``) buffered each net of
many loads as a chain: each ``load_slew`` buffer takes the loads nearest the
end of the net's Steiner tree and drives the rest through the next. The
export's 128-bit bank select ran through 14 buffers in series (380 ps)
before its first gate, the scatter's ``delivered`` through 11, the owner
banks' ``take_sum`` through 5. ``repair_design -pre_placement`` stops here
with EST-0104, and ``-buffer_gain`` is deprecated. On ``tF``'s global
placement, with ideal clocks and the placement estimate, after the repair::

    variant                               TNS ns    WNS ps    repair buffers   load_slew left
    stock                                 -476.4    -456.2    12,656           3,894
    set_max_fanout 12                     -565.2    -466.8    14,455           541
    trees from 17 loads                   -566.4    -706.6    8,599 (+7,239)   799
    trees from 33 loads                   -489.2    -507.7    8,952 (+6,212)   938
    trees from 65 loads                   -478.4    -507.7    9,129 (+5,332)   1,069

A tree splits the loads at the median four ways until a group has at most
12, with a ``BUFx6f`` at each leaf and a ``BUFx12f`` above, each at its
group's centre of gravity. The first version also put a buffer over the
whole net, and from 17 loads on a path through four such nets (the scatter's
grant) took three levels in each and got 250 ps worse; without the top
buffer and from 65 loads, the owner sums and the export words leave the
worst classes, and the worst path left is the scatter's place-0 select,
which commit 98e7a64 takes out of the grant. Commit 59bbf74 builds trees
from 65 loads (``FANOUT_TREE_MIN_PINS``) in a hook before placement's
repair, and commit 91a94ac from 33 (``tM`` against ``tL2``, below).

RTL changes
-----------

Each with its path above; the top bench, coverage and mutants pass after
each (the same survivor 90, tile 5's stage-enable reset; mutant 108, tile 3's
skid reset, is now proved equivalent), and four-state passes:

* cccfc9b: a lane queue's entry gate is enabled by registers only (open, not
  full, write pointer); the entry under the pointer takes the lane's data at
  every edge, and pointer and count move only on a push.
* 98e7a64: the scatter's place 0 loads from place 1 exactly when place 1 is
  valid, so ``held_valid[1]`` selects, not the grant; the stall is
  registered in the scatter before the register block counts it.
* 8ecd5e1: the dispatch chooses each bank's winner and address as if it ran,
  and the run state enters only the read strobe and the pointer's enable.
* 66fd620: each lane's credit port and the export port have their own
  asynchronous enable stages beside the pin; the dispatch takes the run bit
  through a register of its own; each tile column's box stage copies the
  reset for its two tiles.
* 96eba6e: the head's record is held in the lane queue (below).
* 60a7595: the scatter's accepted record loads at every edge, without a
  clock gate, since a bank takes it only at the edge after its acceptance.

A stage between the register block and the coefficient pairs (47 registers)
was tried first and taken out again: it brought the top's core scan flops to
18,013, and 30 chains then need 601 flops, over the requirement's 600
(FLW-0815 at global placement). The register block's own write registers
are instead placed in the south strip below the middle of the row.

The clock gates
---------------

A clock gate's enable is timed at the gate's clock pin, which comes before
its registers' by the gate's delay and its branch: three ``BUFx12f`` levels
for a gate of 49 to 192 registers, about 230 ps (``tH``: the scatter's
place gate's clock pin at 421.9 ps on the capture path, with the early
derate, against a mean register arrival of 586 ps).

* Cutting every gate's registers into parts of at most 12, each part with a
  copy of the gate driving one buffer, gave 1,936 copies; the balance then
  added 6,408 delay buffers, left a register 842 ps from the mean (M5
  estimate) and the tree stage's repair started at -1,313.5 ps at a dispatch
  head gate's copy. Stopped; the cause was not found.
* Parts of at most 48 (``tH2``, 433 copies) balanced within 84 ps but gave no
  gain: 2,077 failing endpoints and -145.7 ns TNS against ``tH``'s 1,879 and
  -137.1 ns, and the scatter's place gates at -295.6 against -272.3 ps.
* ``tL``: each gate drives its branch's first four buffers itself, as an
  ``ICGx2``, with no buffer over the whole part. The gate's clock did not
  come later: the scatter's place gate read its clock at 419.1 ps with its
  registers' mean at 635 ps, the ``ICGx2`` being slower into the four
  buffers' wires than the ``BUFx12f`` it replaced, and the tree stage ended
  at -406.0 ps (1,615 failing endpoints, -135.5 ns) against ``tL2``'s
  -333.3 ps (1,284, -84.3 ns) on the same placement with the branches as
  before. Not kept.

None of the three brought a gate's clock nearer its registers', so the
enables that the choices decide (the scatter's places, the lane queue's head
record, the export's places, the dispatch heads) still lose about 200 ps to
their gates.

* ``tN``: those four loaded through an enable at the register (a
  multiplexer) instead of a clock gate, on ``tM``'s flow (bench, coverage,
  mutants and four-state pass; not committed). The ungated tree grew from
  3,175 to 6,463 registers, the tree stage's balance left a register 204 ps
  from the mean (M5 estimate; 91 ps in ``tL``), and the stage's repair
  ended at -356.7 ps at a scatter place-1 register's input, with 4,518
  failing endpoints and -100.7 ns, against ``tM``'s -321.8 ps and -73.6 ns.
  The floorplan check passed at 80% at 184.1 um. The trial was stopped
  during the hold repair and not kept: the tree stage's balance of a large
  ungated tree has to come first.

The band and the dispatch
-------------------------

The project's floorplan check failed on run 025's placed tops at the band's
cut at 184.1 um (middle of tile column 1), and on this run's first trials::

    trial   131.7 um   184.1 um
    tF      73%        81%        (run 025)
    tH      76%        82%
    tJ      197%       134%       dispatch fenced, issue registers halfway
    tK      85%        89%        head record in the lane queue
    tL      72%        76%        PASS (every change of this run)
    tM      72%        77%        PASS (fanout trees from 33 loads)

In ``tH`` the band nets at 184.1 um (nets with every pin in the band, as
the check counts them, grouped by the register or unit that drives them,
with an analysis script that is not part of the repository) come from::

    gather pair chain                   229
    lane queue outputs (to heads)       189
    issue records and banks             218
    dispatch logic                      115
    read-stage records (to tiles)        80
    head records                         73
    coefficient SRAM outputs             52
    bank addresses                        9

Global placement drew the head registers of the far lanes east along the
band toward their tiles: about 280 head-register cells at x = 200 to 450 um,
against the choice at x = 30 to 110 um. Their clock gates' copies stood with
them, so the take, which the whole choice decides, crossed the band to
reach them (-269.2 ps at a head gate's copy in ``tH``).

* ``tJ`` fenced the dispatch but its issue registers into the west end and
  put each lane's issue registers halfway to its read stage. The issue
  registers' output inverters (the scan flop has only QN) stayed inside the
  fence, so every record went east and back: 2,487 band nets at 131.7 um.
  Not kept.
* ``tK`` moves the head's record register into the lane queue (commit
  96eba6e), which the floorplan fences into the west region: every head
  register now lies west of x = 100 um, and the dispatch's logic east of
  150 um fell from about 1,100 cells to about 530. The records then cross the
  cut as read-stage records (311), head records from the queue (183) and
  issue records (130), 624 in all against ``tH``'s 528, and the band reads
  89%.

The records of the lanes whose tiles lie east of the cut (2, 3, 6, 7) and
the half of lanes 1 and 5 whose ``in_record`` pins lie east of 184.1 um (tile
1's pins span 169 to 217 um) make about 600 nets that no placement avoids;
with the chain (about 206), the banks' addresses and reads, the lanes' bank
numbers and the SRAM outputs of the pairs that straddle the cut, the band's
unavoidable demand at 184.1 um is about 80% of what it offers. The check's
limit is therefore met only if little else crosses there.

``tL`` and ``tM``, with the coefficient-write registers' inverters moved
with them and the accepted scatter records ungated as well, pass the check:
76% and 77% at 184.1 um, 72% at 131.7 um (``runs/quena_pfe_placed_026.png``
is ``tM``: the dispatch, grey, now stays in the band's west end). ``tH`` and
``tK``, which still sent the write registers' 47 bits east to their
inverters and back along the south strip, overflowed on the placed top by
9,080 and 5,046 (5,750 and 3,636 of it in the south strip below tile
columns 2 and 3); ``tL`` and ``tM`` by 2,201 and 2,193 (``tE``: 655, ``tF``:
972 in run 025), most of it in the south strip below tile columns 2 and 3
(about 1,400, where the coefficient writes' strip repeaters meet the outputs
of tiles 6 and 7), in the north strip above the gap between tile columns 0
and 1 (about 400) and in the band at x = 100 to 150 um (about 200).

After the tree
--------------

At the slow corner, placement parasitics, clock wires on M5::

    trial   failing   TNS ns    worst ps   worst class
    tG      2,502     -201.7    -225.5     gather write strobe (run 025)
    tH      1,879     -137.1    -272.3     scatter place gate
    tH2     2,077     -145.7    -295.6     scatter place gate
    tK      1,688     -126.1    -240.9     gather write data
    tL      1,615     -135.5    -406.0     scatter place gate
    tL2     1,284      -84.3    -333.3     scatter place gate
    tM      1,141      -75.3    -324.3     scatter place gate

``tM``'s classes::

    scatter place gates (and copies)       35    -324.3   the grant through the whole choice, gate clock 200 ps early
    lane queue head-record gates           12    -244.3   the dispatch's choice, gate clock early
    lane_credit, count, credits, pointers 104    -237.8   the dispatch's choice
    dispatch step_done                      8    -190.9   export_ready across the die
    export place gates                      6    -187.0   gate clock early
    scatter bank pointers, delivered       84    -178.3   the grant
    dispatch bank addresses, reads         95    -174.3   the choice
    scatter sent records                  617    -167.0   the grant
    tile out_ready                          4    -153.2   the scatter's ready register across the die
    scatter ready, held valid              15    -147.1   the grant

(``runs/runs.csv`` gives, for each tree stage, the last line of the stage's
own repair, which reads its timing the same way: ``tM`` -321.8 ps and
-73.6 ns.)

Gone from ``tM``'s failing list against ``tG``: the lane queues' entry
gates, the scatter's first places, the register block's counters and the
tiles' ``rst_n``. Smaller: the gather's write strobes (-225.5 to -82.8 ps),
the owner sums (-171.3 to -79.6 ps), the export words (-143.5 to -7.4 ps)
and the dispatch head gates (-200.4 to -118.3 ps). The clock groups of ``tL2`` (``scripts/reports/clock_groups.py``,
M5 estimate): 57 registers beyond 46.9 ps of the mean at the slow corner
(315 in ``tG``), the farthest the coefficient-write registers in the south
strip at +95.8 ps, every port register within 33.6 ps, the tiles' registers
within 65 ps, and no clock pin over 36.8 ps of slew.

Global route
------------

After the tree, global routing overflows by 6,283 (``tL2``) and 6,519
(``tM``: M3 2,882, M4 1,078, M2 1,121, M6 632, M5 574, M7 232), against
run 025's 1,605 (``tE``). Of ``tM``'s overflowed edges about 2,000 lie at
x = 100 to 150 um and y = 150 to 200 um, 1,487 of them vertical and most at
y = 180 to 200 um, where the band meets the bottom edges of tiles 0 and 1
beside the compact dispatch (``runs/quena_pfe_grt_026_horizontal.png`` and
``runs/quena_pfe_grt_026_vertical.png`` show ``tM``'s placed top globally
routed without the tree, on M2, M4 and M6 and on M3, M5 and M7): their
``in_record``, ``in_coeff`` and
box-length pins, the dispatch's own nets and the records leaving it
(``issue_record``, the banks' addresses). About 2,100 lie in the south strip
below tile columns 2 and 3 (x = 300 to 450 um) and about 770 in the north
strip above the gap between tile columns 0 and 1.

The global-route stage's repair (6 threads for ``tL2``, 4 for ``tM``):
design repair inserted 932 buffers in 474 nets on ``tL2`` (6,719 overflowed
edges after its incremental route); the setup repair started at -482.3 ps
on 3,332 failing endpoints (-113.4 ns; a lane queue's count, from the
dispatch's choice) and ended after 1,653 iterations at -310.0 ps, 2,489
failing endpoints and -81.4 ns, held from about its 100th iteration at a
scatter place gate's enable (``u_scatter/g_buffer[5].g_place[0]``; run 025's
``tA`` ended at -345.3 ps, and ``tE`` and ``tF`` were stopped at -307.2 and
-339.0 ps with 641.3 and 188.8 ns). The hold repair then started at
-146.3 ps at a coefficient SRAM's address, with -264.2 ns of hold TNS.

On ``tM`` design repair inserted 933 buffers in 467 nets (7,068 overflowed
edges after its incremental route); the setup repair started at -430.5 ps
on 4,079 failing endpoints (-106.4 ns; the lane queue's head-record gate)
and ended after 1,542 iterations at -283.3 ps, 3,471 failing endpoints and
-71.5 ns, held at the same scatter place gate; its hold repair started at
-129.3 ps on a scan input with -262.5 ns.

Both hold repairs were slow and held at scan inputs: after 730 (``tL2``)
and 300 (``tM``) of their iterations they read -110.9 ps at
``g_column[0].u_box/box_y[19]``'s scan input (-223.6 ns) and -129.3 ps at a
gather mask register's scan input (-184.8 ns), and both were stopped there,
before the stage's last incremental route, so neither wrote a global-route
database. The chains are stitched by place at global placement, before the gates'
branches and the balance decide which registers share a clock leaf: on
``tM``'s tree stage, at the slow corner, the scan input of pair 5's mask
register for lane 3 is driven by the same register of pair 6, which is
clocked 88 ps earlier (537.8 against 626.0 ps), through one hold buffer.

Where the setup repair ends::

    trial   failing   TNS ns    worst ps   worst endpoint
    tA      --        -263.3    -345.3     tile 2's in_coeff (run 025)
    tL2     2,489     -81.4     -310.0     scatter place gate
    tM      3,471     -71.5     -283.3     scatter place gate

The tile's ``tool:`` row
------------------------

``signoff run signoff/pfe_tile.toml --only rtl`` on run 021's tile (the
tile's RTL has not changed since) reads as before under signoff 1.6d: OPEN,
5 of 6 items, the random runs showing 79 differences from the RTL in 64
runs, all at ``u_table.t8_c0`` in cycle 0, with 97 of 15,960 compare points
left to the random runs. The ``tool:`` row stays.

Next
----

* The clock gates whose enables the choices decide lose about 200 ps to
  their gates' early clocks; register enables (``tN``) need a tree stage
  that balances an ungated tree of 6,500 registers first.
* The dispatch's choice reaches the lane queues' counts, credits and
  pointers, and the banks' addresses and reads, 150 to 240 ps late; the
  scatter's grant its sent records, pointers and ready registers: both are
  one-cycle choices over eight lanes or tiles, whose comparisons could be
  taken from registers loaded a cycle ahead.
* Global routing overflows where the records leave the compact dispatch
  beside tiles 0 and 1, and in the south strip below tile columns 2 and 3;
  the floorplan check's model passes both.
* Hold at scan inputs: the chains are stitched by place before the clock's
  branches exist, so neighbours in a chain can hang on leaves 90 ps apart;
  stitching again after the tree by clock leaf, or hold margin at the
  tree stage, is the next thing to try. The global-route stage's hold
  repair has not been run to its end on any top; detailed route, an ECO
  stage and sign-off wait for a routable top.
