=======================
Quena-PFE design review
=======================

The plan of Quena-PFE was reviewed against its requirements before any
design work, by working concrete cases through it.
Each finding below came with a case that fails, and the plan was fixed
before the specification was written.
Findings O1 to B5 are from the review, and R1 to R5 from a second reading of
the fixed plan.
Findings C1 to C6 come from the review of the later changes, in the last
section.
Runs marked *not yet run* are named in the run table when they have been run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A bond between two beads of type 5 read the (5, 5) pair entry and used
       its C12 and C6 as restraint constants.
     - serious
     - A restraint carries its class in the type fields with bead i's type at
       48 or above and is not reordered, so the 12-bit code is a bijection
       over pair entries and restraint classes.
     - top bench run restraint
   * - O2
     - Tile 0's buffered head waited for bank 3 while the next record, for
       idle bank 5, arrived. It was buffered, reached bank 5 a cycle late,
       and the full buffer froze the tile.
     - serious
     - An arriving record competes in its arrival cycle whenever every
       record ahead of it is blocked, and the registered ready follows the
       occupancy after the choice.
     - top bench run scatter
   * - O3
     - With 35 listed pairs per home bead, a step of 1,024 beads spends about
       5,100 cycles on pairs and 1,046 on the drain, 5.7 pairs a cycle over
       the step, which the throughput figure hid.
     - serious
     - The sustained rate is defined over the pair phase with flushes and
       conflicts, and the drain time and the whole-step rate are reported
       beside it.
     - top bench run workload, reference model
   * - O4
     - A flushed slot added 1 to the owner-bank count for many pairs.
     - minor
     - The tile output record carries a contribution count.
     - top bench run workload, top bench run random
   * - O5
     - A record read at edge 24 for the row written at edge 24 got neither the
       macro's new word nor the add register's, which held another row's sum.
     - minor
     - The sum stage forwards from the two older updates in flight, newest
       first, and a register keeps the written sum one more cycle.
     - top bench run owner_row
   * - L1
     - A core reset in mid-step left partial sums in the owner banks, which
       the next step exported. Scan shift wrote them at random.
     - serious
     - After every core reset the engine zeros every owner-bank row before it
       returns credits. The coefficient banks are reloaded after scan.
     - top bench run core_reset
   * - L2
     - With six implicit credits, a neighbour-list unit released two cycles
       before the engine sent a record into a lane still in reset. The record
       was lost and the lane ran on five credits from then on.
     - serious
     - The unit starts with no credits, ``lane_credit`` is low during reset,
       and each lane gets six pulses after the reset and the clear.
     - top bench run reset_min, top bench run core_reset
   * - L3
     - ``in_ready`` waited for an empty skid queue, so a stop of one cycle
       cost three input cycles.
     - serious
     - ``in_ready`` is the pipeline enable alone, and the skid queue drains
       ahead of new arrivals.
     - tile bench run backpressure, top bench run scatter
   * - L4
     - With ``SLOTS`` at 8, a record for slot 9 summed into slot 1.
     - minor
     - A pair or flush whose slot is not below ``SLOTS`` is dropped and
       counted with its credit returned, and ``SLOTS`` is readable.
     - top bench run slots
   * - L5
     - Saturating slot and bank sums gave results that depended on the order
       of the pairs.
     - minor
     - Sums wrap modulo 2^32, each pair's components are clamped, and r²
       saturates before the cutoff compare.
     - tile bench run extreme, top bench run random
   * - L6
     - A box-length or coefficient write could reach pairs in flight or meet
       a dispatch read.
     - minor
     - Such writes are performed only while ``STATUS.idle`` is 1, as fixed
       by R2.
     - top bench run load_stopped, top bench run ring
   * - B1
     - A west strip of 12 um gave 3,000 um², and the lane queues alone need
       about 2,240 um² before selects, dispatch and buffers.
     - serious
     - The west and east sides are logic regions sized from their cells,
       25 um on the west, and channels are only the gaps between hard
       blocks. The top is planned at 30,000 cells.
     - top first synthesis (about 68,000 cells), floorplan check in runs
       006 and 009
   * - B2
     - East of tile 3 the north strip had 432 nets for 328 usable tracks,
       and the band between tiles 0 and 1 stood at 98%.
     - serious
     - Records and tile outputs are assigned to the band and the strips from
       a per-cut track table, may climb over a tile on M7, and no channel
       exceeds 80% at any cut.
     - floorplan check per cut in run 009 (worst cut 76%) and run 010
       (45% with the strips); global routing of run 010 overflows the band
       (total overflow 99,802). With the tiles' outputs in the strips, the
       global route of run 011 still overflows the band beside the
       coefficient macros (total overflow 55,536, congestion report in run
       record 011), and so does run 013's (68,609), so the finding is open
   * - B3
     - At a 50 um bump pitch with one source point per bump, the top's drop
       read 2.3 to 3.4% against a 2% share.
     - serious
     - The drop is shared as 0.5% in the tile and 2.5% at the top, each bump
       is modelled as source points under its 16 um pad, and the mesh over
       the owner banks is denser. The grid as built is not yet denser
       there.
     - tile sign-off IR drop in runs 008 (0.92%), 009 (0.58%), 010
       (0.36%) and 012 (0.46%); the top's drop in sign-off of runs 011
       and 013 (8.28% on VDD and 12.58% on VSS in run 013 against 2.5%,
       worst at the owner banks' SRAMs, with the denser mesh there not
       built; open)
   * - B4
     - The macro pins lie on a long edge, and the band's upright macros left
       a gap wider than 12 um between pin edges.
     - minor
     - Replaced by the fix of R4.
     - floorplan check in runs 006 and 009
   * - B5
     - With ``scan_en`` held at 1 no edge passed the clock gates, so the flow
       timed no shift path and repaired no shift hold.
     - minor
     - The flow leaves ``scan_en`` free with the scan ports in a second SDC.
       Since run 017 the sign-off ``func`` mode holds it at 0 and ``shift``
       times it as an input on the 10 ns clocks (finding P2).
     - tile sign-off in shift mode at the fast corner in runs 009 (hold
       +11.4 ps) and 012 (+9.5 ps); the top's in runs 011 and 013, where
       flat timing reads shift hold at -154.9 ps and -93.3 ps at the fast
       corner (440 and 158 endpoints) on the routed top, so the finding is
       open for the top
   * - R1
     - After a reset the unit filled every lane queue with its six records
       while ``run`` was 0. The status bit required empty lane queues, so it
       never rose and the coefficient load waited forever.
     - serious
     - Stopped means that dispatch takes nothing. ``STATUS.idle`` needs
       everything after dispatch empty, and the lane queues may hold
       records.
     - top bench run load_stopped
   * - R2
     - A table write sent while running was held by the node. The ring has
       no back-pressure, so the stop that would have made the engine idle
       could not pass the held write.
     - serious
     - A table or box write is never held. It is refused at once with
       status 10 unless ``STATUS.idle`` is 1.
     - top bench run ring, top bench run load_stopped
   * - R3
     - An end-of-step record with 15 in its unused slot field failed the slot
       check and was dropped, so the step never ended and no drain started.
     - serious
     - The slot check applies only to pair and flush records, and an end of
       step is recognised by its op alone.
     - top bench run slots
   * - R4
     - The plan turned the coefficient macros, and a FinFET process allows
       no turned macros.
     - serious
     - Macros are upright or mirrored only. The 16 coefficient macros stand
       in one row as eight facing pairs with logic columns of at most 12 um
       between pin edges.
     - floorplan check in runs 006 and 009
   * - R5
     - The synchronizer's asynchronously asserted output drove flops that
       use it as a synchronous reset, so the assertion reached them at an
       untimed point of the cycle and could reset them in different cycles.
     - serious
     - Two plain flops follow each synchronizer, both edges of the
       distributed reset are timed, and the minimum reset lengths include
       them.
     - top bench run reset_min, top bench run core_reset, top bench run
       ring_reset

Changes since the review
========================

The design as built departs from the reviewed plan in the ways below.
Their review follows in the next section.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Reason
     - Covered by
   * - Dispatch is split into a head register and an issue register, so a
       pair reaches its owner-bank write at edge 25 instead of 24 (limit
       28), and a credit returns when a record enters the head register.
     - Dispatch in one cycle measured about 2.0 ns at the slow corner.
     - top bench run workload, top bench run reset_min
   * - The tile's inputs are on its band edge and its outputs on its strip
       edge, so records, coefficients and box lengths run in the band and
       the tile outputs in the strips. The 80% rule is checked per cut on
       the placed top instead of the table that the B2 fix assigned.
     - Every pin was on the band edge until run 010, whose global routing
       overflowed the band with the strips empty; the outputs moved to the
       strip edge for run 011.
     - floorplan check in runs 006, 009 and 011
   * - The tile is 99.09 um square and the die 528.39 by 289.98 um, against
       85 um and 475 by 250 um planned. ``SLOTS`` is 4.
     - The first syntheses measured the tile at about 39,400 cells and the
       top at about 68,000, against estimates of 27,000 and 20,000.
     - tile placement, floorplan check in run 009
   * - Each tile's output record is registered at a scatter entry, and
       each tile's accepted record and each bank's choice are registered
       before the record crosses to its bank. The records follow the
       choice a cycle behind in payload registers, so a pair reaches its
       owner-bank write at edge 28 of 28. The entry is the newest of
       three places a tile, and ``out_ready`` is 1 while at most two records
       are kept.
     - Run 011's worst setup path ran in one cycle from a tile's output
       register through the scatter's choice into an owner-bank input
       (-1,048 ps at the slow corner). With the entry alone, the placed top
       of run 014 still missed by 366 ps from an entry register to an
       owner-bank SRAM's row address. After the tree of run 026 the choice
       still missed by 324.3 ps at the places' gate enables and by 167.0 ps
       at the sent records.
     - top bench runs, reference model latency check, top placement of run
       014
   * - Each bank chooses among the pair heads that want it whether or not
       their tiles are ready, and a chosen head issues only if its tile's
       ``in_ready`` is 1. A chosen head whose tile is not ready loses its
       turn and is not counted as a conflict.
     - In the placed top of run 014, every tile's ``in_ready`` ran through
       every bank's choice into every lane's head register (-221 ps from
       tile 3 to lane 7).
     - top bench runs, top placement of run 014

Review of the changes
=====================

The first three changes were reviewed like the plan, against the requirements and
the plan alone, by working concrete cases through them.
The fixes below are proposed and are not yet in the plan.
Track counts use the ASAP7 pitches of M2 (0.036 um), M4 (0.048 um), M5
(0.048 um) and M6 (0.064 um), with an M2 rail at every 0.27 um row.
Figures that use the SRAM read time of 218 ps rest on the typical-only macro
model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix proposed
     - Covered by
   * - C1
     - With every tile pin on the band edge, at least about 1,280 nets cross
       the cut between tile columns 0 and 1, most of them the records of six
       tiles (696) and the outputs of two (236), and about 1,385 cross the
       middle cut. Macros block M2 and M4 over 42 of the band's 62 um, so
       the band offers at most 1,864 tracks at either cut, and the middle
       cut is at 74% before the straps take their share. If each lane's
       coefficient word is selected beside its tile, all 16 bank words run
       the band and the two cuts reach 91% and 89%. Counted as the plan
       defines the rule, the cut line also collects about 1,210 tracks in
       the strips, where no net runs, and about 12,700 in the gaps between
       tiles, which end at a tile on either side. The 91% case then reads
       11% and passes.
     - serious
     - Count a track only where it continues past the blocks on both sides
       of the cut, which leaves M2 and M4 in the band's two channels and M6
       over the band. Put a per-cut table back in the plan, with the
       gather's wiring stated so that no cut carries more 34-bit words each
       way than the fewer of the banks behind it and the lanes ahead. Widen the
       band's channels to 12 um and remove the strips, which no longer
       carry a net. The middle cut then falls to about 66% and the die to
       266.34 um in height.
     - floorplan check counting the band alone in run 009. The strips were
       removed as proposed, but global routing of run 009 then overflowed the
       band. Run 010 has them back at 11.88 um, and its global routing still
       overflows the band (total overflow 99,802) with the strips empty.
       Run 011 puts the tiles' outputs in the strips (total overflow
       55,536), and run 012 counts the nets across the middle cut by
       source: 1,904, of which 455 are coefficient words, since each lane's
       select is placed as one cluster near the band's middle. The gather's
       select in two levels, one for each half of the banks, is the next
       step; the finding stays open
   * - C2
     - The coefficient row is 253 um long and centred under the 409 um tile
       array, so at the band's east end tiles 3 and 7 face each other
       across 62 um for 78 um with no block between them. By the plan's own
       definition this is a channel of 62 um against the limit of 12 um.
       The plan exempts only the band's west end, and it assigns nothing to
       the east end (4,842 um²). The west end, too, is 78 um long because
       the row is centred, not because the dispatch needs it.
     - serious
     - Make the band's east end a logic region and state what it holds, for
       example the read stages of lanes 3 and 7 and the scatter's input
       buffers, which every tile output passes on its way east. Size both
       ends from their cells, and let the floorplan check measure the gap
       between facing tile edges.
     - floorplan check in runs 006 and 009
   * - C3
     - Lane 0 holds an end of step with a pair behind it. At the edge that
       consumes the end of step, the Dispatch section of the Quena-PFE
       interface lets the pair move into the head register, because the lane
       has not yet ended its step and the head's record leaves in that
       cycle, and its credit follows in the next cycle. The reference model
       keeps the pair in the queue until the drain has ended, and it starts
       the drain only with every head register empty. A design that moved
       the pair as the text allows and started the drain as the model does
       would never drain, and a bench cannot tell from the interface when
       the credit is due.
     - minor
     - State in the interface that no record moves into the head register
       in the cycle that consumes the lane's end of step, and that the
       record behind it moves, with its credit, once the drain has ended.
     - top bench case with a record queued behind an end of step (*not yet
       run*)
   * - C4
     - ``core_rst_n`` falls while lane 0 runs at full rate. By the plan's
       section Resets, dispatch takes the distributed reset at the third
       edge after the fall, so at the first two it still moves records into
       the head register and loads the credit register. ``lane_credit`` is
       then 1 in two cycles after the fall, where the interface requires it
       low, and the plan gives nothing that forces it low. A unit that drops
       its credits at the fall then holds 8, while the lane keeps only its 6
       queue entries with ``run`` at 0 after the reset, so 2 records are
       lost.
     - minor
     - Gate ``lane_credit`` and ``export_valid`` with the asynchronously
       asserted output of the core domain's synchronizer, and
       ``ring_out_valid`` with the ring domain's, and say so in the plan's
       section Resets. If the design already does this, only the plan needs
       the sentence.
     - check of ``lane_credit`` in the cycles after the fall in top bench
       run core_reset (*not yet run*)
   * - C5
     - The tile is 99.09 um wide, which is 2,064.375 M5 pitches, so at the
       column pitch of 103.41 um the tile pins meet the top's M5 tracks in
       one column at most. With column 0 on track, columns 1, 2 and 3 are
       0.018, 0.036 and 0.006 um off. The top reaches each of their 370 pins
       with an off-track M5 wire that leaves less than the 0.024 um spacing
       to the neighbouring track.
     - minor
     - Make the column pitch a multiple of 0.432 um, the common multiple of
       the 0.054 um site and the M5 pitch, for example 103.68 um with gaps
       of 4.59 um. Let the floorplan check test every tile pin against the
       top's M5 tracks.
     - floorplan check in runs 009 and 011 (no tile pin off the top's M5
       tracks); the top's sign-off DRC of run 011 fails 19 of 22 rule items,
       most of them M4 to M6 spacing in the overflowed band, so whether the
       tile pins route clean is not yet shown
   * - C6
     - Each owner bank measured about 2,000 cells, about 293 um² at the
       top's average cell area of 0.146 um². The plan puts the bank's sum
       logic in the 10 um column between its two macros, 336 um², which
       fills the column to 87%, against the 58% at which the tile is
       placed.
     - minor
     - Widen the owner logic columns to 12 um (403 um²) and move each bank's
       input register into the scatter column, which brings the column to
       about 62%, or state that the bank logic spreads into the scatter
       column and check its density at placement.
     - top placement picture of run 009 (``runs/quena_pfe_cts_009.png``); no
       density map was made

These parts of the changes held when worked through:

- A pair reaches its owner-bank write at edge 25, within the 28 allowed, and
  spends the allowed 18 cycles in the tile. The credit loop is 5 cycles at
  the stated reaction of 2 cycles, so six credits leave one spare. The
  reference model's own loop is one cycle shorter, and with the loop set to
  reactions of 2 and 3 cycles it gives the same 6.68 pairs a cycle on the
  membrane workload and 6.03 on random types. At 4 cycles it gives 6.29 and
  5.83.
- A stopped lane holds seven records and its queue never overruns.
  ``STATUS.idle`` rises while the head registers hold records, the drain
  start needs nothing from them apart from case C3, and a core reset clears
  them with the queues.
- The tile's 370 signal pins use about a fifth of the M5 tracks on its band
  edge, and the 1,042 pins on the west edge about a fifth of the M4 tracks
  there. Every listed channel is within 12 um.
- Across the tile boundary the longest paths are the coefficient word, about
  300 um from bank 0 to tile 3 after the SRAM read, the tile output, about
  490 um to the farthest owner bank, and ``in_ready``, about 300 um to the
  band's west end and up to 150 um back to a lane queue. Each fits the
  937.5 ps cycle by estimate, but the plan does not split these paths
  between the tile and the top.

Closure findings
================

Runs 011 to 014 took both levels to GDS and froze the RTL, and reading their
reports gave the findings below.
Each names the run where it was seen and the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - About 1,430 nets cross the band at the placed middle cut, 455 of them
       coefficient words, because synthesis merged each lane's 16-to-1
       select near the band's middle. Global routing overflows by 68,609
       (run 013) and 41,212 (run 014, ``top16``), while the floorplan check
       read 75% at the worst cut: it counted the band channels' M2 as free
       through-tracks, ignored the 0.25 layer adjustment and the band cells'
       own wiring.
     - serious
     - The gather selects each lane's word in a chain of OR stages along the
       coefficient pairs, one module per pair, so one 34-bit word per tile
       crosses a cut. The box lengths and coefficient writes run in the
       strips through fixed repeaters, the top's scan ports sit beside their
       chains' end flops, and the per-cut table counts what global routing
       offers.
     - runs 018, 020, 022 and 024; with the west and east regions fenced
       for global placement the overflow fell from 77,743 to 15,192 after
       the tree (3,709 placed), and with the owner pairs 32 um apart to
       7,086 (run 024), most of it in the band's channels beside the
       coefficient banks; with the RTL changes of run 025 (select registers
       in each pair, issue registers without a clock gate, coefficient
       writes and box lengths registered beside their loads) 655 placed and
       1,605 after the tree (run 025, ``tE``); with run 026's changes the
       dispatch stays in the band's west end and the floorplan check passes
       again on the placed top (77% at the cut at 184.1 um, ``tM``; 81% to
       89% in ``tF``, ``tH`` and ``tK``), but global routing overflows by
       2,193 placed and 6,283 after the tree (``tL2``), at the dispatch's
       east edge in the band and in the south strip below tile columns 2
       and 3; with run 027's RTL the placed top overflows by 9,970
       (``tU``; 27,784 and 28,479 in ``tS`` and ``tT``, where
       timing-driven placement drew the scatter between the owner banks'
       SRAMs), most of it vertical in the south strip, where the
       coefficient writes come down a tile-column gap to their registers
       and their strip repeaters go up across the tile row, while the
       floorplan check passes (79%): each strip carries its tile row's
       468 record outputs to the scatter against about 450 tracks, and the
       check counts band and strips together (run 027). Run 028 found the
       cause elsewhere: the strips carry all 472 outputs without horizontal
       overflow, and the overflow lay on the wire repeaters that repair put
       over the tiles and legalization pushed into the 4.5 um gaps between
       tile columns. With each tile output cut at its strip's east end,
       every cell moved off the tile rows before legalization and the owner
       pairs back to back, the placed top overflows by 640 and by 3,873
       after the tree (``tZ4``), most of it beside owner banks 1 and 5,
       while the floorplan check failed at the band's cut at 184.1 um
       (86%), where global routing overflows by about 20 edges. The
       guides of that route show M2 filled to all of its free tracks times
       0.75 across the band, so the check counts M2 in full: ``tZ4``'s
       placed top passes at 74%, and run 014's still fails at 85% to 93%;
       with the owner register files clocked 40 ps ahead the overflow after
       the tree is 3,055 (run 029, ``tA``), about 2,500 of it between the
       two owner columns; with the east owner column 28.08 um lower, so
       that each SRAM's pins face a gap of the other column, 708 with the
       clock on M4 to M7 (3,026 for ``tA``), 2 between the columns, about
       360 in the band's west end and 230 in the south strip (run 030,
       ``F2``); open
   * - P2
     - ``scan_en`` was bounded in ``func`` by one core period like a reset,
       so about 17,000 scan enables needed a 937.5 ps tree (``top16``:
       -855 ps at global route), while in ``shift`` it was held at 1 and the
       change between shift and capture was timed nowhere.
     - serious
     - ``func`` holds ``scan_en`` at 0 by case analysis; ``shift`` times it
       as an input on both 10 ns test clocks, at both levels; the flow bounds
       it by the shift period and builds its tree for 10 ns.
     - run 017 (early sign-off in both modes at both levels)
   * - P3
     - The top's M8 and M9 straps of 1.6 um on a 21.6 um pitch carry 3.6
       W/mm². Static drop 8.28% on VDD and 12.58% on VSS against the top's
       2.5% (run 013).
     - serious
     - Grid derived from the current and the 17.5 mV share: M8 and M9 of
       2 um straps on 7.2 um, M7 every 5.4 um east of the tiles, M5 every
       2.7 um in the top's logic and own M5 straps over the SRAMs.
     - run 019: sign-off's drop on run 013's layout with the new grid
       1.46% and 1.60%
   * - P4
     - Port skew 103 ps against 47 ps at lane 3's record registers, 155
       clock pins over 60 ps of slew at the typical corner, an owner-bank
       SRAM clocked 480 ps late (run 011) and SRAM write-data hold -214.6 ps
       (run 013).
     - serious
     - A written clock plan: root and trunk, port registers balanced to the
       mean per interface, tiles and SRAM clock pins on their own buffers,
       sink clusters and buffer sizes for 60 ps; latency and skew reported
       per group after the tree. After the fences, clock gates are copied
       for each 60 um part of their registers and stray ungated registers
       get leaves of their own.
     - runs 017 and 023: at the tree stage every register within 60.7 ps of
       the mean (the core reset synchronizer over 47 ps), clock pins at most
       39.3 ps; with run 025's RTL the ungated tree holds 2,247 registers and
       315 lie beyond 46.9 ps (up to +82.7 ps, the register block), and the
       tree stage's hooks no longer move a tile or SRAM clock away from its
       target (``tG``; before, a tile moved to 99 ps before its target);
       in run 026's ``tL2`` 57 registers lie beyond 46.9 ps (the
       coefficient-write registers in the south strip, up to +95.8 ps),
       every port register within 33.6 ps and clock pins at most 36.8 ps;
       cutting the gates' registers into smaller parts or letting each gate
       drive its branch's first buffers did not bring a gate's clock nearer
       its registers' (run 026); copies of each gate at its branch's leaves
       brought the gate's clock 100 ps nearer but gained only 61 ps on the
       worst enable and doubled the TNS, and were not kept; the balance
       takes up to eight delay buffers in series (218 -> 101 registers
       beyond 46.9 ps on ``tS``'s placement), but with run 027's RTL 434
       ungated registers of the scatter and the export lie beyond 46.9 ps,
       up to +151.6 ps (run 027, ``tU``), because a leaf hung on a
       neighbour leaf's output that the balance then moved; without those
       nets 60 registers lie beyond 46.9 ps at the slow corner and none at
       the typical, every port register within 44.3 ps (``tU4``); open
   * - P5
     - The top's global-route stage skipped repair, ``TNS_END_PERCENT`` 5 left
       95% of failing endpoints unrepaired, and detailed route stopped after
       one iteration. ``lane_credit`` and ``export_valid`` missed by 163 ps
       at placement (``top17``).
     - serious
     - Repair over every failing endpoint with global-route parasitics,
       detailed route to zero violations, an ECO stage on the routed
       database, and the port registers placed at their edges.
     - run 017 gives the settings; the stage's incremental routes carry the
       first route's congestion limits, so the route after the design
       repair ends in 52 s (run 024; not ended after 45 minutes in run 022);
       six detailed-route iterations leave 1,102 violations on an unrepaired
       global route (run 024); the stage's setup repair ran to its end on
       run 025's ``tA`` (-455.2 ps to -345.3 ps, held at a coefficient path
       that the clock skews by about 250 ps) and its hold repair held at
       -133.3 ps on a scan input; on ``tE`` and ``tF`` the setup repair
       held at -307.2 ps and -339.0 ps and was stopped; seven detailed-route
       iterations on ``tE``'s unrepaired global route leave 418 violations
       (run 025); run 026 works on the classes of repair chains (fanout
       trees before placement's repair), lane-port gate enables, port
       enables and the dispatch's spread: after the tree 1,141 failing
       endpoints and -75.3 ns against 2,502 and -201.7 ns (``tM`` against
       ``tG``), worst -324.3 ps at a scatter place gate; the global-route
       stage's setup repair ends at -283.3 ps with 3,471 failing endpoints and
       -71.5 ns (``tM``; -310.0 ps on ``tL2``), and its hold repair was stopped
       unfinished; run 027 takes the choices off the clock gates (the
       scatter's payload stage, two head places per lane, the export's
       ring, the drain end registered) and shortens the scatter's and the
       dispatch's choices: after the tree 476 failing endpoints, -71.9 ps
       and -6.3 ns (``tU``), the scan chains are ordered by clock leaf,
       and the tree stage inserts 2,060 hold buffers (11,408 in ``tM``);
       after the tree the global route overflows by 21,862, and the stage's
       repair was not taken to its end (run 027); with its design repair
       left out (about 80 minutes) the stage's setup repair on ``tZ4`` ends
       at -374.4 ps with 824 failing endpoints, held at a tile chain's end,
       and its hold repair finds 21,246 failing endpoints and does not
       converge (-136.4 ps, -451 ns after 250 iterations): on global-route
       parasitics the clock arrives about 200 ps later than the tree
       stage's estimate, and the worst path's launch clock 221 ps after its
       capture clock, since the route detours the tree's wires (run 029,
       ``tA``); the route put the longest nets on M2 and M3, and with the
       critical nets routed by layer resistance and the constraints read
       again on the route, the setup repair on run 030's ``F2`` ends at
       -74.4 ps with 222 endpoints inside its margin, while the hold repair
       (8,550 endpoints, 6,219 of them lane entries at the fast corner) was
       stopped unconverged (run 031); the groups balanced again on the
       route lay up to 402 ps from their mean, and a detailed route after a
       repair routes the whole design again, so the flow has no ECO stage;
       after a global-route stage that repaired setup only, the detailed
       route converged to one violation in 1 h 31 min and the routed top
       reads -144.8 ps at SS with 6,816 endpoints failing hold at FF
       (run 032); open
   * - P6
     - Tile stage balance 247.2 ps against 150 ps, T12 107.1 ps to T17 354.2
       ps (runs 012 and 013).
     - serious
     - Logic moved between tile stages without a new stage, as the plan's
       Tile stages table gives it, and each basis's T9 array in a module of
       its own that registers its own digit copies, which had reached their
       loads through two inverters across a module boundary.
     - run 015: 175.8 ps routed in a trial; run 021: 119.0 ps routed (T13
       178.2 ps to T6 297.1 ps), signed off with the tile; closed
   * - P7
     - The ``tool:`` row for the tile's random RTL comparison was not shown to
       be true.
     - serious
     - The check's points list two undecided carry-save registers, which
       start the random runs; the runs then start the 36 register copies
       from values of their own. Merged copies give 0 differences, renamed
       copies 79, so the row stays with that evidence. Under signoff 1.6d
       the 33 copies of run 021 (all segment registers) give 79 cycle-0
       differences and 0 when merged; the proof leaves 97 points.
     - runs 016 and 021; open as a ``tool:`` row until the copies are
       declared in the RTL
   * - P8
     - The README and the cut table showed the tile, not the top.
     - minor
     - The top's placed, global-routed and routed pictures of each decisive
       run are committed under ``runs/``.
     - runs 018, 020, 024, 025 and 026 (placed and global-routed pictures
       of the top; routed pictures of runs 024 and 025); run 027's placed
       top (``tU``); its global-route congestion stands as a table of
       50 um bins in run record 027, since no picture of it was drawn
   * - P9
     - Flat timing failed in ``shift`` (-33.9 ps setup, -60.2 ps hold at SS,
       -93.3 ps hold at FF, run 013).
     - minor
     - Rerun after P2 and P4 and fix what remains at its cause.
     - open: needs a routed top

Review of the band change
=========================

The band change of finding P1 (the plan's Band demand section, with the
gather chain, the strip repeaters, the scan ports on M7 and the per-cut
table) was reviewed against the requirements and the plan alone, by working
concrete cases through it, before any trial of it was judged.
Track counts take 0.75 of the free tracks and hold each cut to 80% of that.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix proposed
     - Covered by
   * - Q1
     - The five cuts fall in logic columns or between pairs, never through a
       macro. Under bank 1 about 1,209 nets must cross, against 915 to 1,259
       offered tracks depending on the M2 share, while the cut 5 um away
       reads about 40%.
     - serious
     - Count a cut through each coefficient macro as well, then take at
       least 300 nets out of the band near pairs 0 and 1 (records of tiles
       1 and 5 through the strips, or wrapped differences in place of
       positions).
     - open; the floorplan check of run 020 counts the coefficient-row cuts
       at 87% and 91% of the band
   * - Q2
     - The traffic table leaves out the bank addresses (144 nets), the lane
       bank numbers (32) and the ring data (66), and with a single tap the
       words of tiles in columns 1 and 2 double back (340 nets, not 272).
     - serious
     - Add the rows, move the ring pins to the west end of the north edge,
       and give columns 1 and 2 two half chains that meet at the tile.
     - open; the gather of run 018 taps column 1 at pair 3, so its words
       come from both sides
   * - Q3
     - The north strip carries 472 nets at the east cut, over its upper
       bound of 457, and the box lengths and the coefficient writes take
       the strips' last margin.
     - serious
     - Place the scatter's entry registers in the band's east end, fed by
       M7 drops over tiles 3 and 7, and replace the box and write nets by a
       narrow write bus with a register at each pair and column.
     - open; run 020 shows the entry registers spread through both strips
       and the vertical overflow beside them. Run 022 fences the scatter
       into the east region: each strip then carries about 400 nets at the
       cut in tile column 3, 350 of them the outputs of three tiles, while
       the band there carries 359; column 3's box lengths moved to the band.
       With the owner pairs 32 um apart (run 024) the north strip's east end
       no longer overflows after the tree, while the south strip's east end
       over tile columns 2 and 3 still does, and 152 of the detailed route's
       M6 shorts lie at x = 325 to 350 um near it
   * - Q4
     - The per-cut table has no numbers, and its M2 share and local demand
       come from a global-route report that CI never produces.
     - serious
     - Commit the table and its constants, each with the run it came from.
     - the floorplan check of run 018 offers 0.75 of the free tracks and M2
       at half; the constants are not yet measured from a routed top
   * - Q5
     - The one-cycle gather after the SRAM read has no written budget, and
       the chain puts up to eight selection levels and about 330 um of wire
       in it.
     - serious
     - One gate per stage, hit bits registered per pair, read stages beside
       their tiles, and a written budget.
     - run 018's gather: one OR gate per stage, every SRAM-to-tile path
       meets at placement by 85 ps, the bank-select path by -4.3 ps; read
       stages not yet beside their tiles
   * - Q6
     - A coefficient write runs about 540 um and a box length about 580 um
       through the strip repeaters, more than one cycle by run 011's figure,
       with no written exception, and nothing stops a write during a step.
     - serious
     - Level signals with a strobe made at each pair, written multicycle
       exceptions, and writes held off unless the engine is idle.
     - open; writes are refused unless the engine is idle (interface
       document, finding C2), and the paths are timed in one cycle
   * - Q7
     - The core port-enable register at the die's middle is about 380 um
       from lane 0's credit gate, within a 300.5 ps window.
     - serious
     - A copy of the register beside each port gate, loaded a cycle later,
       and the cycle shown in the reset-length table.
     - open; not timed in run 020
   * - Q8
     - The pin table put every scan port below the east region, which tile
       chains rising on M7 cannot reach, and gave the top's west chains no
       edge.
     - serious
     - Ports over each tile column on the north and south edges, and an
       edge for every top chain.
     - run 018 (plan, Top-level pins; the flow places ports 96 to 126 beside
       their chains' end flops)
   * - Q9
     - The older track text contradicted the new counting rule.
     - minor
     - Keep the new rule only.
     - plan, Tracks across vertical cuts (run 018)
   * - Q10
     - The band's east end, 65.88 um high, was no declared logic region.
     - minor
     - Declare it a logic region for the scatter's entry.
     - the floorplan check of run 020 lists it as a logic region
   * - Q11
     - The SRAM clock rule finds no top flops within 40 um of pairs 2 to 6.
     - minor
     - Put the bank address and hit registers in each pair's column.
     - open
   * - Q12
     - 17,281 scan flops need 29 chains of 600, not 28.
     - minor
     - Correct the plan.
     - plan, Sizes
   * - Q13
     - The owner-bank column was given as both 10 and 12 um.
     - minor
     - State one value.
     - plan, East region and Channels (11.94 um)
