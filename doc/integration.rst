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
These notes cover what you need to connect, constrain, test and power it.
What the ports do is specified in the Quena-PFE interface document, and the
floorplan, power grid, clocks and resets in the Quena-PFE plan.


Hand-off views
==============

The repository's Makefile builds these views for each level from a clean
checkout with the installed tools.
``make views`` writes them to ``build/views/pfe_tile`` and
``build/views/quena_pfe``, one Liberty file for each of the slow, fast and
typical corners, each written in a session of its own.
``make signoff`` builds the views, runs the sign-off command on both levels
and then the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``pfe_tile``
     - ``quena_pfe``
   * - GDS
     - Tile layout
     - Engine layout with the tiles and the SRAM macros
   * - LEF
     - Abstract for the top's floorplan
     - Abstract for the chip floorplan, pins and blockages on M1 to M7
   * - Liberty
     - Timing model of the routed tile, used by the top
     - Timing model of the routed engine
   * - Netlist
     - Verilog, scan chains stitched
     - Verilog, tiles as instances of ``pfe_tile``
   * - SPEF
     - Extracted parasitics of the tile
     - Extracted parasitics of the top, tiles excluded
   * - SDC
     - ``func`` and ``shift`` constraints with the port budgets
     - ``func`` and ``shift`` constraints with the port budgets

You also receive the table of routed setup slack per tile stage, which
``scripts/checks/stage_slack.py pfe_tile`` prints and, with ``--table``,
writes to ``doc/tile_stage_slack.rst``.


Clocks and port budgets
=======================

``core_clk`` runs at 937.5 ps and ``ring_clk`` at 10 ns, asynchronous to each
other.
Deliver each clock to its pin at the top level only.
The engine builds its own trees from there, and the tiles' clock latency is
already part of the engine's timing model.

.. list-table:: Budgets at the engine's ports, SS corner with 5% OCV
   :header-rows: 1
   :widths: 30 24 46

   * - Ports
     - Budget outside the engine
     - Reason
   * - ``lane_valid``, ``lane_data`` in, ``lane_credit`` out
     - 609 ps (65%) each way
     - The neighbour-list unit is across the die. About 300 ps are left
       at the engine's west edge.
   * - ``export_valid``, ``export_data`` out, ``export_ready`` in
     - 422 ps (45%) each way
     -
   * - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - 4 ns each way
     - On ``ring_clk``

Clock uncertainty is 28 ps for setup on ``core_clk``, 300 ps for setup on
``ring_clk`` and 8 ps for hold on both.
Hold is also met at the fast corner.

In functional operation ``scan_en`` must be 0, and the ``func`` mode holds
it there.
In ``shift`` mode both clocks run at 10 ns, in phase, and ``scan_en`` is an
input on both with 40% of the period outside, so you can change it between
the shift and the capture cycles.


Resets and credits
==================

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted
asynchronously and independently.
Hold each one low for at least its minimum length from the plan.
The engine synchronizes the release itself.

Reset the neighbour-list unit's credit counters for the eight lanes whenever
you reset the engine's core domain.
The unit starts with no credits.
After the engine's reset and its owner clear, it gains six credits per lane,
and after that one for each record that leaves a lane queue.
A record sent without a credit can be lost, so the unit must never assume an
initial credit.
Tie ``lane_valid`` low while the unit itself is in reset.

A core reset alone leaves the ring passing words, and the engine's node
refuses accesses with status 10 until the core domain is out of reset.
After power-up, with both resets released, the first access can still be
refused for a few ring cycles, so repeat it until it is done.
A ring reset alone leaves the engine's traffic running.


Loading the tables
==================

The coefficient banks have no reset.
They hold undefined data after power-up, and scan shift overwrites them, so
you load them after power-up and again after every scan test.
A scan test must also be followed by a core reset, which clears the owner
banks and the resident slots.
A core reset alone keeps the coefficient banks.

Table and box-length writes are refused while the engine is busy, so every
load follows the same sequence over the ring:

1. Write 0 to ``CONTROL`` to stop the engine.
2. Read ``STATUS`` until ``idle`` is 1. Records may stay in the lane queues.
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
With ``export_ready`` held high the drain took 1,050 cycles in the bench's
workload run, against a pair phase of 5,632 cycles at 6.75 pairs a cycle.
The lanes can already queue records of the next step during the drain.


Power and IR drop
=================

The engine's static IR-drop analysis assumes bumps on M9 as the plan's
section Power grid describes, with each bump modelled as source points on
the M9 straps under its pad.
Your bump map must be at least as dense over the engine, and both rails must
be present at every grid point.
The drop limit of 3% per rail is shared between the tile and the engine's top
level.
Your chip-level drop above the engine's M9 comes on top of it.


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
     - The macros are timed with their typical Liberty.
   * - Static IR drop
     - The SRAM power is a fixed figure per macro, given in the plan's
       section Power grid, not a characterized model.
   * - Owner-bank function in simulation and equivalence
     - The project's own model of ``fakeregfile_128x64`` stands for the
       macro.
   * - Cell counts
     - They come from the first syntheses, before placement, clock tree and
       repair add their buffers.
