============================
Quena-PFE integration notes
============================

Quena-PFE is one of the 16 pair-force engines of the accelerator.
You place it as a hard macro, ``quena_pfe``, which contains eight placements
of the hardened force tile ``pfe_tile``.
It connects to the neighbour-list unit through eight credit-controlled pair
lanes, to the force consumer through the export port, and to the control
processor through the register ring.
The engine is a rectangle of 533.79 by 292.68 um, with the lane pins on its
west edge, the export pins on its east edge, the ring pins on its north edge
and the scan pins on its north and south edges.
What the ports do is specified in the Quena-PFE interface document, and the
floorplan, power grid, clocks and resets in the Quena-PFE plan.

Figures below name the run that made them.
The design is not yet signed off, so several of them come from trials or
estimates, and the final signed-off run will replace them.


Hand-off views
==============

``make views`` builds both levels from a clean checkout with the installed
tools and collects their views in ``build/views/pfe_tile`` and
``build/views/quena_pfe``.
``make view-files`` collects them from an existing build and writes again
only a Liberty view that is older than its routed database.
Either target fails when a view is missing, empty or older than its level's
routed database.
``make signoff`` builds the views, runs the sign-off command on both levels
and then the project's own checks.

.. list-table:: Views of each level, in ``build/views/LEVEL``
   :header-rows: 1
   :widths: 17 33 14 36

   * - File
     - How it is made
     - Corner
     - What checks it
   * - ``LEVEL.gds``
     - The flow's final stage. The engine's GDS contains the tile's. The
       SRAM macros have no layout in the kit, so their cells are empty.
     -
     - Sign-off's ``drc`` and ``lvs`` at each level
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
       (``flow/common/write_abstract.tcl``)
     -
     - The tile's by the engine's sign-off, check ``macros`` (item
       ``lef/pfe_tile``, passed in run 013). No run of the project reads the
       engine's LEF.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on the routed database with its SPEF and
       propagated clocks, one corner a session, port drivers left out
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C
     - The tile's by the engine's sign-off, which times the engine with them
       and checks their pins (``macros``) and corners (``corners``, item
       ``views``). No run of the project reads the engine's Liberty.
   * - ``LEVEL.v``
     - The flow's final netlist, with the scan chains stitched. The engine's
       holds each tile as an instance of ``pfe_tile``.
     -
     - The project's scan shift check and flat timing check. Sign-off writes
       its own netlist from the same database for ``equiv``, ``rtl``,
       ``gatesim`` and ``structure``.
   * - ``LEVEL.spef``
     - The flow's extraction of the routed database. The engine's leaves the
       tiles out.
     - The kit's one RC set
     - The project's flat timing, stage slack and clock slew checks.
       Sign-off extracts its own (``parasitics``).
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``scripts/mode_sdc.py``, from the mode of ``signoff/LEVEL.toml``:
       ``SIGNOFF_MODE`` set to the mode, then ``constraints/LEVEL.sdc`` and
       ``constraints/LEVEL_scan.sdc`` unchanged
     - Every corner
     - Sign-off reads the same files in each mode, in ``sdc``,
       ``constrained``, ``exceptions`` and ``slack``

No view is committed, so sign-off's ``rebuilt`` comparison has nothing to
compare and reports N/A (run 013).
The Liberty views carry each level's clock latency from its routed tree.
The SDC files source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, so you read them where that command is installed.
In ``func``, ``scan_en`` is held at 0 by case analysis and ``core_clk`` runs
at 937.5 ps.
In ``shift``, both clocks run at 10 ns and ``scan_en`` is an input on both.

You also receive the table of routed setup slack per tile stage, which
``scripts/checks/stage_slack.py pfe_tile --table doc/tile_stage_slack.rst
--run NAME`` writes from the routed tile.
In run 021 the internal stages spread 119.0 ps (T13 at 178.2 ps, T6 at
297.1 ps) against the limit of 150 ps.


Sixteen engines on one chip
===========================

The chip carries 16 engines, each with its own lanes, export port, ring node
and scan ports.

.. list-table:: One engine and sixteen
   :header-rows: 1
   :widths: 34 24 20 22

   * - Figure
     - One engine
     - Sixteen
     - Source
   * - Outline
     - 533.79 by 292.68 um, 0.156 mm²
     - 2.50 mm²
     - ``flow/quena_pfe/config.mk``
   * - Signal pins
     - 1,505 (1,203 in, 302 out)
     - 24,080
     - Interface document
   * - Scan chains
     - 132
     - 2,112
     - ``pfe_pkg``
   * - Power on the membrane workload (estimate)
     - 558.7 mW
     - 8.9 W
     - Sign-off, run 013
   * - Current in each rail at 0.7 V (estimate)
     - 0.80 A
     - 12.8 A
     - Sign-off, run 013
   * - Delay of a ring word through the engines
     - 6 ``ring_clk`` cycles
     - 96 cycles (960 ns)
     - Interface document

The engine routes its signals on M1 to M7 and its power mesh on M8 and M9
over the whole outline, so no chip signal can cross an engine.
Its signal pins lie on M4 (lanes with ``core_clk`` and ``core_rst_n``,
export), M5 (ring with ``ring_clk`` and ``ring_rst_n``, ``scan_en``) and M7
(scan chains), as the plan's section Top-level pins shows.

Every engine's ``ID`` register reads 0x51E00001, so you tell the engines
apart by their place on the ring.
The hop field of a header counts the nodes still to pass, so the engine
k nodes after the master is addressed with hop k (0 to 15 if no other node
lies between them).
A header leaves the node that performs it with hop 31 and counts down at
each later node, so one ring holds at most 32 nodes before a header could be
performed twice.
The spacing of 8 ``ring_clk`` cycles applies to the headers of one node, so
you can address other engines in between.


Clocks
======

``core_clk`` runs at 937.5 ps and ``ring_clk`` at 10 ns, asynchronous to each
other.
You deliver each clock to its pin, and the engine builds its own trees from
there, with the tiles and the SRAMs hung on them.
Port budgets count from the mean clock arrival at the engine's registers,
not from the pin, so the registers that face the engine's ports must be
clocked in step with that mean.
The engine's Liberty views carry the delay from the pin in their arcs.

.. list-table:: Clock arrival at the engine's registers after the ``core_clk`` pin, slow corner
   :header-rows: 1
   :widths: 34 30 36

   * - Registers
     - Arrival
     - Run
   * - All 17,319 registers
     - Mean 644 ps
     - Run 017, placement estimate
   * - Port registers of the lanes (6,184)
     - 616 to 670 ps, at most 28 ps from the mean
     - Run 017, placement estimate
   * - Port registers of the export (270)
     - 639 to 666 ps, at most 22 ps from the mean
     - Run 017, placement estimate
   * - Scan chain ends (60)
     - 596 to 688 ps, at most 48 ps from the mean
     - Run 017, placement estimate
   * - All 6,481 port registers, typical corner
     - 464 to 524 ps, at most 32.9 ps from the mean
     - Run 017, placement estimate
   * - Port registers, routed
     - 477 of 6,478 beyond 46.9 ps, worst 102.9 ps
     - Sign-off, run 013, before run 017's clock plan
   * - All 17,319 registers, after the fences
     - Mean 735 ps, at most 60.7 ps from it; port registers at most 33.2 ps
       from it but for two of the core reset synchronizer (+60.5 ps)
     - Run 023, placement estimate with the platform's clock wires
   * - Tile, from its own ``core_clk`` pin
     - 281 ps latency, 33.0 ps skew
     - Sign-off of the routed tile, run 021

Sign-off allows the port registers 5% of the period (46.9 ps) from the
mean.
The figures of runs 017 and 023 are estimates at placement after the clock
tree, from the builds ``cons_t3`` and ``clock_t1``; run 023 reads the longer
wire delays of the platform's estimate.
The final run gives the routed arrival of both clocks.


Port budgets
============

A budget is the part of the period that the chip takes outside the engine,
set as the port's input or output delay against the mean arrival.
Every minimum is 0.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.

.. list-table:: Port budgets of ``quena_pfe``, from its constraints
   :header-rows: 1
   :widths: 15 33 12 20 20

   * - Interface
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - Pair lanes
     - ``lane_valid``, ``lane_data`` in, ``lane_credit`` out
     - ``core_clk``
     - 65%, 609 ps
     - 65%, 6.5 ns
   * - Force export
     - ``export_ready`` in, ``export_valid``, ``export_data`` out
     - ``core_clk``
     - 45%, 422 ps
     - 45%, 4.5 ns
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - ``ring_clk``
     - 4 ns (40%)
     - 4 ns (40%)
   * - Scan chains 0 to 130
     - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40%, 375 ps
     - 40%, 4 ns
   * - Scan chain 131
     - ``scan_in[131]``, ``scan_out[131]``
     - ``ring_clk``
     - 4 ns (40%)
     - 4 ns (40%)
   * - Scan enable
     - ``scan_en``
     - Both
     - Held at 0
     - 40%, 4 ns on each clock
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``
     - None
     - No input delay. At most 937.5 ps from the pin, no hold check.
     - As in ``func``

The lanes' 65% leaves about 300 ps at the engine's west edge, because the
neighbour-list unit is across the die.
Clock uncertainty is 28 ps for setup on ``core_clk``, 300 ps for setup on
``ring_clk`` and 8 ps for hold on both, with 5% on-chip variation.
Hold is also checked at the fast corner.

At the export port, ``export_valid`` comes from a register through the gate
of the port's reset enable, and ``export_data`` from the export's three places
through a 3:1 select that a register drives.
Of the 515.6 ps that the 45% leaves inside the engine, the select's path
takes at most about 332 ps, an estimate without wires that the Quena-PFE plan
derives in its section Drain and export.
``export_ready`` reaches the export's read pointer, occupancy and drain-end
registers, and no clock gate.
The export's port registers in the clock arrival table above were counted in
run 017, before the places became a ring, and all 384 place registers now
face ``export_data``.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously, independently and in either order.
Behind each reset synchronizer the engine resets synchronously, so the clock
must run while its reset is low.

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - After it rises
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The core domain leaves reset at the fourth rising edge and the
       tiles at the fifth. The owner banks are then cleared for 128 cycles,
       and each lane receives its six credits. ``lane_credit`` and
       ``export_valid`` are held low from the moment the pin falls.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The node takes its first word at the fifth rising edge.

At power-up, follow this order:

1. Start both clocks and hold both resets low for at least their minimum
   lengths.
2. Release the resets in either order.
3. Wait for the six credits on every lane, or until ``STATUS.clearing`` reads
   0.
4. Load the tables as described below, then write 1 to ``CONTROL``.

Reset the neighbour-list unit's credit counters for the eight lanes whenever
you reset the engine's core domain.
The unit starts with no credits and must never assume one, because a record
sent without a credit can be lost.
Tie ``lane_valid`` low while the unit itself is in reset.

A core reset alone leaves the ring passing words, and the engine's node
refuses accesses with status 10 until the core domain is out of reset.
The first access after both resets can still be refused for up to 4
``ring_clk`` cycles after ``core_rst_n`` rises, so repeat it until it is
done.
A ring reset alone leaves the engine's traffic running.


Loading the tables
==================

The coefficient banks have no reset.
They hold undefined data after power-up, and scan shift overwrites them, so
you load them after power-up and again after every scan test.
A scan test must also be followed by a reset of both domains, which clears
the owner banks, the resident slots and the ring node.
A core reset alone keeps the coefficient banks.

Table and box-length writes are refused while the engine is busy, so every
load follows the same sequence over the ring:

1. Write 0 to ``CONTROL`` to stop the engine.
2. Read ``STATUS`` until ``idle`` is 1. Records may stay in the lane queues
   and in the dispatch's head places, up to eight a lane.
3. Write ``COEFF_HIGH`` with bits 33:32 of the next entries, then write the
   entries at 0x1000 to 0x1FFF. Write ``COEFF_HIGH`` again only when those
   bits change.
4. Write ``BOX_X``, ``BOX_Y`` and ``BOX_Z``.
5. Write 1 to ``CONTROL`` to start the engine.

Check the status of every write.
Status 10 means that the write was refused and changed nothing, and you
repeat it after step 2.
Send the headers for the engine's node at least 8 ``ring_clk`` cycles apart.
A header that comes sooner returns status 11 and is not performed.
The bank and address of each type pair and the entry formats are in the plan
and the interface document.


A step
======

Each lane sends its pairs and restraints, with flush records for its resident
slots, and ends the step with one end-of-step record.
Every lane must end its step, including a lane that had nothing to send.
Once all eight lanes have ended the step and the pipelines are empty, the
engine exports the 1,024 owner-bank words in home-index order and clears
them.
Keep ``export_ready`` high where you can, because the drain delays the next
step.
With ``export_ready`` held high the drain took 1,051 cycles in the bench's
workload run, against a pair phase of 5,632 cycles at 6.75 pairs a cycle.
The lanes can already queue records of the next step during the drain.
No record leaves a lane's queue after its end-of-step record until the drain
has ended, so the records that the lane queues for the next step get their
credits back only then.
The engine takes them from the third cycle after the last export word has
moved.


Scan
====

Every flop is scanned except the stages of the reset and clock-crossing
synchronizers.
In ``shift`` the tester runs both clocks at 10 ns in phase and changes
``scan_en`` between the shift and the capture cycles.
Keep ``scan_en`` at 0 in functional operation.
The flow fixes the number of chains and their limit of 600 flops, and
places each chain's flops, so the lengths follow from the final netlist.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 28 11 22 27

   * - Ports
     - Chains
     - Clock
     - Set by
     - Length
   * - 0 to 95
     - Tile t's chain c on port 12t + c, passed straight through
     - ``core_clk``
     - The tile's ``SCAN_CHAINS = core_clk:0-11``, ``SCAN_MAX_FLOPS = 600``
     - At most 380 flops, 4,555 scan flops a tile (runs 013 and 016, on
       the tile RTL before run 015's rebalance)
   * - 96 to 130
     - The engine's own ``core_clk`` flops
     - ``core_clk``
     - The engine's ``SCAN_CHAINS = core_clk:96-130``, ``SCAN_MAX_FLOPS =
       600``
     - At most 585 flops, 20,454 scan flops in all (stitched in run 027's
       ``tU``, not routed)
   * - 131
     - The engine's ``ring_clk`` flops
     - ``ring_clk``
     - The engine's ``SCAN_CHAINS = ring_clk:131-131``
     - From the final run

A load therefore takes at most 600 shift cycles (6 us).
The project's scan shift check (``scripts/scan_shift/scan_shift.py``) prints
every chain's length and polarity from the final netlist.
The scan flops have only an inverted output, so a chain of odd length
delivers its pattern inverted.
The SRAMs are not on the chains.
The pins of ports 0 to 95 lie over each tile's own column, and those of
ports 96 to 131 on the free track nearest their chain's end flop, so the
final run's LEF gives their places.


Power and IR drop
=================

The supply is 0.63 V at the slow corner and 0.7 V at the typical corner,
where the static drop is judged.
The limit of 3% per rail is shared as 0.5% inside the tile and 2.5% in the
engine's top level, and your chip's drop above the engine's M9 comes on top
of it.

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Engine on the membrane workload, pair phase
     - 558.7 mW, 0.80 A in each rail
     - Sign-off, run 013 (RTL before its freeze)
   * - Owner-bank block
     - 142 mW, 16.2 W/mm²
     - Sign-off, run 013
   * - Tile on its stream workload
     - 34.2 mW
     - Sign-off, run 016
   * - Static drop in the engine's top level
     - 1.46% on VDD, 1.60% on VSS
     - Run 019, sign-off's drop check on run 013's layout with the present
       grid
   * - Static drop in the tile
     - 0.38%
     - Sign-off, run 016

These figures are estimates, because the SRAMs have typical models only and
sign-off adds the specification's 2.5 mW to each ``fakeregfile_128x64`` and
2.0 mW to each ``fakeram7_256x34``.

The drop analysis makes these assumptions about your bumps:

* Each rail has its bumps on a 50 um square grid, the VDD grid centred on
  the engine's die and the VSS grid offset from it by half a pitch in x and
  y.
* A bump counts only if its 16 um pad lies inside the core, which gives 55
  VDD and 60 VSS bumps (run 019).
* Each bump feeds the grid as five points 3.2 um apart along every M9 strap
  of its rail that lies wholly under the pad, with its voltage ideal.
* The M8 and M9 mesh has 2 um straps on a 7.2 um pitch over the whole
  outline.

Your bump map must be at least as dense over each engine, with both rails at
every grid point.
If your bumps lie otherwise over an engine, set their pitch and pad in
``flow/quena_pfe/grid.tcl``, write the feed points again with
``scripts/power_sources.py`` and run sign-off's ``ir`` check again.


What is an estimate
===================

The kit ships only a typical Liberty for both SRAM macros, and the project
writes its own behavioural model of ``fakeregfile_128x64`` because the kit's
model has other ports.
Every figure that rests on either is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - Timing of paths to and from any SRAM macro, at every corner
     - The macros are timed with their typical Liberty, derated by 10%.
   * - Power and static IR drop
     - The SRAM power is the Liberty's typical figure plus a fixed figure
       per macro, not a characterized model.
   * - Owner-bank function in simulation and equivalence
     - The project's own model of ``fakeregfile_128x64`` stands for the
       macro.


Figures that the final run replaces
===================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Section
     - Latest run
   * - Clock arrival at the engine's port registers, routed
     - Clocks
     - Run 017 (placement estimate), run 013 (routed, former tree)
   * - Tile latency and skew
     - Clocks
     - Run 016
   * - Lengths of chains 96 to 131
     - Scan
     - Run 027 (stitched, not routed), none for chain 131
   * - Tile chain lengths
     - Scan
     - Runs 013 and 016, on the tile RTL before run 015
   * - Engine power and current
     - Power and IR drop, Sixteen engines on one chip
     - Run 013
   * - Static drop of both levels
     - Power and IR drop
     - Runs 019 and 016
   * - Stage slack table of the tile
     - Hand-off views
     - Run 015 (routed trial)
