==============
Quena-PFE plan
==============

Quena-PFE is the pair-force engine of a membrane-simulation accelerator.
It takes bead pairs on eight lanes from the neighbour-list unit, reads the
coefficients of each pair from 16 coefficient banks, computes the pair force
in one of eight force tiles and adds the force on bead j into one of eight
owner banks.
The force on bead i collects in a resident slot of the tile and reaches its
owner bank when the slot is flushed.
At the end of a step you read the owner banks out through the export port.
The engine is hardened on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as the
top level ``quena_pfe``, which places the hardened tile ``pfe_tile`` eight
times.

This plan is the specification of the engine with its floorplan and clocking.
Ports, records, registers and the outcome of colliding requests are specified
in the Quena-PFE interface document.

.. list-table:: Levels, clocks and modes
   :header-rows: 1
   :widths: 16 22 62

   * - Item
     - Name
     - Value
   * - Top level
     - ``quena_pfe``
     - Lane queues, dispatch, gather, scatter, owner banks, export, ring node,
       32 SRAM macros and the eight tiles
   * - Tile
     - ``pfe_tile``
     - Instances ``u_tile0`` to ``u_tile7``
   * - Core clock
     - ``core_clk``
     - 937.5 ps (1.0667 GHz), one sixth of the HBM pin rate of 6.4 Gb/s
   * - Ring clock
     - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``, top level only
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``
     - Active low, asserted asynchronously and released through a
       synchronizer in each domain (see Resets)
   * - Modes
     - ``func``, ``shift``
     - In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns


Pipeline
========

A record moves through the top level on fixed clock edges, counted from the
edge at which the lane port is registered.

.. list-table:: Top-level edges without contention
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Register
     - Work before the edge
   * - 1
     - Lane queue entry
     - The port is registered into lane k's queue at the west edge.
   * - 2
     - Issue register
     - Dispatch hashes the types, grants each bank by round robin, shares
       reads of one entry and loads the issue register, the bank select and
       each bank's address register.
   * - 3
     - Bank and read stage
     - Each coefficient macro captures its address. The record and its bank
       select move to the read-stage register beside tile k.
   * - 4
     - Tile T1
     - The word of the selected bank is chosen for each lane and captured
       with the record at the tile input.
   * - 5 to 21
     - Tile T2 to T18
     - The tile stages below.
   * - 22
     - Owner-bank input
     - The record crosses the scatter, passing its buffer when nothing ahead
       of it can go, and is registered at its owner bank. Both macros of the
       bank capture the row address at the same edge.
   * - 23
     - Sum register
     - Old sum plus force, with forwarding from the two older updates of the
       same row that are still in flight. The newest match wins.
   * - 24
     - Macro write
     - The macros write the row. A register keeps the written sum one more
       cycle for forwarding.

A pair therefore reaches its owner-bank write 24 cycles after the lane port,
within the 28 allowed, and spends exactly 18 cycles in the tile, which is the
tile's limit.
No stage can be added to the tile, so its stages are balanced instead.
Every multiply takes two stages.
The worst routed setup slack of every internal tile stage must lie within
150 ps of the other stages'.

.. list-table:: Tile stages
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - T1
     - Input register: record and coefficient entry
   * - T2
     - Wrapped differences, record decode
   * - T3, T4
     - Box-scale multiply
   * - T5
     - Round, saturate, magnitudes
   * - T6, T7
     - Three squares in one carry-save tree, then the r² adder and the cutoff
       compare
   * - T8
     - Segment and fraction, table read, first half of t × t
   * - T9
     - Table output register, tt
   * - T10
     - Partial products of c1 × t and c2 × tt
   * - T11
     - Interpolation sum and saturation
   * - T12, T13
     - Scale multiply (C12 × h12, C6 × h6, Cc × hc, or k × dp), sum, round,
       saturate g
   * - T14, T15
     - Force-vector multiply, round, clamp
   * - T16
     - Slot accumulate
   * - T17
     - Output record select
   * - T18
     - Output register


Flow control and margins
========================

Credits
-------

The neighbour-list unit sends a record on lane k only while it holds a credit
for that lane.
Each credit stands for one free entry of the lane queue, so the queue has
exactly as many entries as there are credits.
The number of credits is set by the round trip from the edge at which a
record leaves the queue to the edge at which the record sent on the returned
credit can leave it.

.. list-table:: Credit round trip
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - The credit register takes the pulse at the edge where the record
       leaves the queue. The pulse crosses the die within its output
       budget and is captured by the neighbour-list unit at the next edge.
     - 1
   * - Reaction time assumed for the neighbour-list unit, from the edge that
       captures the credit to the edge that launches the record
     - 2
   * - The record crosses the die within its input budget into the lane
       queue entry.
     - 1
   * - Dispatch can issue the record at the next edge.
     - 1
   * - Round trip
     - 5

Six credits per lane cover this round trip with one to spare, so a lane
sustains one record a cycle.
The spare credit lets a neighbour-list unit that needs three cycles to react
still sustain the full rate.
More credits would buy nothing at this reaction time, because dispatch takes
at most one record of a lane per cycle.

Tile input skid queue
---------------------

``in_ready`` is the tile's pipeline enable, a register.
Dispatch issues a record for tile k only in a cycle in which ``in_ready`` is
1, and the record reaches the tile two edges later (edge 2 to edge 4).
When the enable falls, the records issued in the two cycles before are still
on their way, so the tile input holds a two-record skid queue.
The queue drains ahead of new arrivals.
When the enable rises again, the queue has two cycles to empty before the
first record issued under the new enable arrives, so a stop of one cycle
costs one input cycle and the queue never overflows.

Tile output skid register
-------------------------

``out_ready`` from the scatter holds the tile's output register directly.
The pipeline-enable registers are loaded from ``out_ready`` and stop the rest
of the tile one cycle later.
In that cycle T17 can still pass one record, which a one-record skid register
at the output takes.
The pipeline-enable registers are cloned so that none drives more than 64
loads, and they drive the tile's clock gates.

Scatter buffers
---------------

Each tile output feeds a two-record buffer in ``pfe_scatter``.
An arriving record competes for its bank in its arrival cycle whenever every
record ahead of it is blocked, and goes straight through if it wins.
Each bank takes at most one record a cycle by round robin over the tiles, and
each buffer sends at most one record a cycle, oldest first.
The ready line is registered from the occupancy after the choice of the
cycle, so the scatter promises to take the next record before it knows
whether a waiting record will leave.
One place holds the waiting record and the other holds the record that the
promise admits.
With one place the tile would stop in every cycle after a lost bank.

Owner-bank forwarding
---------------------

The macros of an owner bank are read at edge 22 and written at edge 24.
A record read at edge n misses the update registered at edge n, which is
written at n + 1, and the update written at edge n itself, because a read and
a write of one row at the same edge return the old word.
The sum stage therefore forwards from those two updates, newest first, and a
register keeps the written sum for the one extra cycle.

Drain and export
----------------

The drain reads the 1,024 home beads out through the export port, one word a
cycle, and clears each row as it reads it.
It takes at least 1,024 cycles a step, and it cannot overlap the next step,
whose positions depend on this step's forces.
When the drain starts and ends is specified in the interface document.


Coefficient address
===================

The 12 type bits of a record are turned into a code ``{a, b}`` that is a
bijection over pair entries and restraint classes.
For a pair (restraint flag 0) the types are put in order,
``a = min(type_i, type_j)`` and ``b = max(type_i, type_j)``, so both orders
share one entry.
Pair types are below 48, which gives 1,176 entries.
For a restraint (flag 1) ``a = type_i``, from 48 to 63, and ``b = type_j``,
with no reordering, which gives 1,024 restraint classes that never meet a
pair's entry.

.. list-table:: Bank and address
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - Address (8 bits)
     - ``{a[1:0], b[5:0]}``
   * - Bank (4 bits)
     - ``a[5:2] ^ F``, with F the CRC-4 (x^4 + x + 1) of the address
   * - F[0]
     - ``b[0] ^ b[3] ^ b[4] ^ a[0]``
   * - F[1]
     - ``b[0] ^ b[1] ^ b[3] ^ b[5] ^ a[0] ^ a[1]``
   * - F[2]
     - ``b[1] ^ b[2] ^ b[4] ^ a[0] ^ a[1]``
   * - F[3]
     - ``b[2] ^ b[3] ^ b[5] ^ a[1]``
   * - Inverse
     - ``a[5:2] = bank ^ F``, and F depends only on the address bits

A plain XOR of the two types lands every pair of equal types in bank 0.
The reference model chose F by running each candidate below on the workloads
of the Throughput section, and the table keeps its figures.

.. list-table:: Hash candidates on the membrane workload
   :header-rows: 1
   :widths: 18 42 20 20

   * - Candidate
     - F
     - Conflicts per pair
     - Pairs a cycle
   * - CRC-4, chosen
     - As above
     - *model run*
     - 6.68
   * - Fold
     - ``b[3:0] ^ {b[5:4], a[1:0]}``
     - *model run*
     - 5.69
   * - Low bits
     - ``b[3:0]``
     - *model run*
     - *model run*
   * - Multiplicative
     - bits 7 to 4 of ``{a[1:0], b} × 0xB5``
     - *model run*
     - *model run*


Arithmetic
==========

The arithmetic is fixed point and bit exact, so the reference model and the
RTL give the same bits and every sum is independent of order.
``RHE(x, s)`` is ``x / 2^s`` rounded to the nearest integer, ties to even,
for ``s >= 1``.
``SAT(x, lo, hi)`` clamps x to the range.
The length unit u is 1.1/4096 nm, so the cutoff rc of 1.1 nm is exactly
4,096 u and rc² is 2^24 u².

Quantities
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - Quantity
     - Bits
     - Format
     - LSB and range
   * - Position x, y, z
     - 16
     - unsigned
     - 2^-16 of the box length
   * - Box length L
     - 20
     - unsigned
     - u, so L < 281.6 nm
   * - Wrapped difference dfrac
     - 16
     - signed
     - 2^-16 of the box length (minimum image)
   * - Product p
     - 36
     - signed
     - 2^-16 u
   * - Distance d
     - 20
     - signed
     - u, magnitude at most 2^19
   * - Magnitude m
     - 12
     - unsigned
     - u, ``min(|d|, 4095)``
   * - Clamped distance ds
     - 13
     - signed
     - u, ``SAT(d, -4095, 4095)``
   * - r2
     - 26
     - unsigned
     - u², exact
   * - Segment seg
     - 7
     - unsigned
     - 2^17 u²
   * - Fraction t
     - 12
     - unsigned
     - 32 u²
   * - tt
     - 12
     - unsigned
     - ``RHE(t × t, 12)``
   * - Table c0, c1, c2
     - 24, 25, 22
     - unsigned, signed, signed
     - LSB of the basis function
   * - Basis h12, h6, hc
     - 24
     - unsigned
     - See the table of basis functions
   * - C12
     - 12
     - unsigned
     - 2^-16 kJ mol^-1 nm^12
   * - C6
     - 12
     - unsigned
     - 2^-12 kJ mol^-1 nm^6
   * - Cc, the Coulomb scale f·\|qi·qj\|/εr
     - 10
     - unsigned
     - 2^-6 kJ mol^-1 nm
   * - Restraint constant k
     - 12
     - unsigned
     - ``G_lsb × 2^-8 / (8 u²)``, about 24.04 kJ mol^-1 nm^-4
   * - Restraint r0sq
     - 22
     - unsigned
     - 16 u²
   * - delta
     - 28
     - signed
     - u²
   * - dp
     - 24
     - signed
     - 8 u²
   * - acc
     - 47
     - signed
     - 2^-17 of the LSB of g
   * - Force over distance g
     - 24
     - signed
     - ``G_lsb`` = 2^-8/1.1 kJ mol^-1 nm^-2, magnitude at most 2^23 - 1
   * - Force component F
     - 22
     - signed
     - 2^-8 kJ mol^-1 nm^-1, magnitude at most 2^21 - 1
   * - Slot and owner sums
     - 32
     - two's complement
     - 2^-8 kJ mol^-1 nm^-1, wrapping modulo 2^32
   * - Contribution count
     - 10 in a tile, 32 in an owner bank
     - unsigned
     - 1, wrapping

Steps
-----

1. Take the wrapped difference ``dfrac = (xi - xj) mod 2^16`` as a signed
   16-bit number, for x, y and z alike.
2. Scale by the box length, ``p = dfrac × L``.
3. Round to u, ``d = RHE(p, 16)``.
4. Take ``m = min(|d|, 4095)`` and ``ds = SAT(d, -4095, 4095)``. The
   component saturates when ``|d| > 4095``.
5. Sum the squares exactly, ``r2 = mx² + my² + mz²``.
6. A pair is inside when ``r2 < 2^24`` and no component saturated.
   Restraints skip this test and have no cutoff.
7. Split r2 into ``seg = r2[23:17]`` and ``t = r2[16:5]``.
8. Compute ``tt = RHE(t × t, 12)``.
9. For each basis f, read (c0, c1, c2) of segment seg and compute
   ``h_f = SAT(c0 + RHE(c1 × t, 12) + RHE(c2 × tt, 12), 0, 2^24 - 1)``.
10. For a pair, take σ = +1 when the two charge signs are equal and -1
    otherwise, and compute
    ``acc = C12 × h12 × 2^9 - C6 × h6 × 2^6 + σ × Cc × hc``.
    For a restraint, compute ``delta = r0sq × 16 - r2``,
    ``dp = SAT(RHE(delta, 3), -2^23, 2^23 - 1)`` and ``acc = k × dp × 2^9``.
11. Compute ``g = SAT(RHE(acc, 17), -(2^23 - 1), 2^23 - 1)``.
12. Compute ``F_c = SAT(RHE(g × ds_c, 12), -(2^21 - 1), 2^21 - 1)`` for
    c = x, y, z. F is the force on bead i, and bead j receives -F.

The LSB of F follows from the LSB of g times u divided by 2^12, which is
2^-8 kJ mol^-1 nm^-1.
The clamp of step 12 keeps a slot sum exact in two's complement, because a
slot takes fewer than 1,024 contributions between flushes and
1,023 × (2^21 - 1) is below 2^31.
A restraint whose bond is longer than 4,095 u along one axis uses the clamped
component, so the restraint path is accurate only for bonds shorter than rc
along each axis.

Basis functions and tables
--------------------------

The three basis functions are forces over distance, shifted to zero at rc.
The Coulomb term is a reaction field with an infinite outer permittivity.

.. list-table:: Basis functions
   :header-rows: 1
   :widths: 10 26 12 24 14 14

   * - Basis
     - Function
     - Scale shift a
     - LSB
     - Saturates below
     - Within 0.2% plus 2 LSB from
   * - h12
     - 12 (r^-14 - rc^-14)
     - 9
     - 1/1.1 nm^-14
     - 0.366 nm
     - 0.38 nm
   * - h6
     - 6 (r^-8 - rc^-8)
     - 6
     - 2^-7/1.1 nm^-8
     - 0.290 nm
     - 0.37 nm
   * - hc
     - r^-3 - rc^-3
     - 0
     - 2^-19/1.1 nm^-3
     - 0.322 nm
     - 0.37 nm

The LSB of a basis is ``G_lsb × 2^(a - 17) / C_lsb``, with C_lsb the LSB of
its coefficient, so that step 10 scales every term to the same LSB.
The accuracy column was computed by evaluating the generated tables through
steps 7 to 9 at every 31st value of r² above the given distance.
Below the saturation distance a basis is held at 2^24 - 1, which lies inside
the excluded volume of the beads.

Each table has 128 segments over r² in [0, rc²).
Segment s covers r² from s × 2^17 to (s + 1) × 2^17 u², and ``x = t / 4096``
runs over [0, 1) within it.
The generator ``model/pfe_tables.py`` takes the saturated basis in LSB at
x = 0, 0.5 and 1, fits the interpolating quadratic
``c0 = y0``, ``c1 = -3 y0 + 4 y0.5 - y1``, ``c2 = 2 (y0 - 2 y0.5 + y1)``,
rounds each coefficient to the nearest integer and clamps it to its field.
It writes ``rtl/pfe_tile_table_rom.sv``, which nobody edits by hand.


Throughput
==========

The sustained rate is the number of pair records dispatched, restraints
included, divided by the length of the pair phase of a step.
The pair phase runs from the first lane record of the step to the consumption
of the last end-of-step record, so flushes, conflicts and stalls count against
it.
The target is 6 pairs a cycle on the membrane workload (6.4 G pairs/s), with a
peak of 8.
The drain follows the pair phase.
The whole-step rate divides the same pairs by the pair phase plus the drain.
A neighbour list carries a Verlet buffer, so about a third of its pairs lie
beyond the cutoff and send nothing to the scatter.

.. list-table:: Rates per step
   :header-rows: 1
   :widths: 24 16 16 14 14 16

   * - Workload
     - Source
     - Sustained pairs a cycle
     - Pair phase cycles
     - Drain cycles
     - Whole-step pairs a cycle
   * - Membrane
     - reference model
     - *model run*
     - *model run*
     - *model run*
     - *model run*
   * - Random owners
     - reference model
     - *model run*
     - *model run*
     - *model run*
     - *model run*
   * - Random types
     - reference model
     - *model run*
     - *model run*
     - *model run*
     - *model run*
   * - Membrane
     - top bench run workload
     - *bench run*
     - *bench run*
     - *bench run*
     - *bench run*

The bench prints the sustained rate as ``FIGURE sustained_pairs_per_cycle``,
and its run gives the switching activity for power analysis.


Sizes
=====

The cell counts of the requirements are estimates until trial synthesis.
The number of resident slots is the tile parameter ``SLOTS``.
It is planned at 8 and set after the first synthesis to bring the tile
nearest 27,000 cells, within the accepted range of 4 to 16.
Scan chains hold at most 600 flops, so each level's chain count is its
scanned flops divided by 600, rounded up, counted separately per clock
domain.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Measured
   * - Tile cells
     - 27,000
     - *trial synthesis*
   * - ``SLOTS``
     - 8
     - *trial synthesis*
   * - Tile scan chains (``TILE_SCAN_CHAINS``)
     - 12
     - *trial synthesis*
   * - Top cells, tiles excluded
     - 30,000 (20,000 in the requirements)
     - *trial synthesis*
   * - Top scanned flops
     - about 14,400 on ``core_clk`` and 330 on ``ring_clk``
     - *trial synthesis*
   * - Top scan chains (``TOP_SCAN_CHAINS``)
     - 24 or 25 on ``core_clk`` and 1 on ``ring_clk``
     - *trial synthesis*

The top's flops are counted from its registers.
The lane queues hold 6,144 of them, and the owner-bank pipelines and the
scatter buffers most of the rest.


Floorplan
=========

The die is a rectangle of 475 by 250 um, fixed at RTL freeze.
The tiles stand in two rows of four with the coefficient band between them.
The lane queues fill a logic region along the west edge, and the scatter,
owner banks and export fill a logic region along the east edge.

.. list-table:: Regions (x and y in um from the south-west corner)
   :header-rows: 1
   :widths: 22 16 16 46

   * - Region
     - x
     - y
     - Contents
   * - West region
     - 0 to 25
     - 0 to 250
     - Lane queues, lane pins on the west edge, ring node at its north end
   * - South strip
     - 28 to 386
     - 0 to 12
     - Records of tiles 6 and 7, outputs of tiles 4, 6 and 7
   * - South tile row
     - 28 to 386
     - 12 to 97
     - Tiles 4 to 7, west to east, mirrored (MX)
   * - Band
     - 25 to 389
     - 97 to 153
     - Dispatch, core-side registers, 16 coefficient macros, read stages
       and gather
   * - North tile row
     - 28 to 386
     - 153 to 238
     - Tiles 0 to 3, west to east, upright (R0)
   * - North strip
     - 28 to 386
     - 238 to 250
     - Records of tiles 2 and 3, outputs of tiles 0, 2 and 3
   * - East region
     - 389 to 475
     - 0 to 250
     - Scatter, owner banks, drain and export, export pins on the east edge

The floorplan script snaps every edge to the 0.27 um row and the 0.054 um
site, rounding channels down.

Tiles
-----

The tile outline is 85 by 85 um, the plan's estimate for 27,000 cells at an
average of 0.155 um² each and the tile utilization of 58% at RTL freeze.
The first synthesis fixes it.
Tile column c (0 to 3) starts at x = 28 + 91c, so neighbouring tiles are 6 um
apart.
The gaps carry the top's M7 power straps and its vertical links between the
band and the strips.

The tile routes on M1 to M6 and keeps every signal pin on M5, on its two
horizontal edges.
Mirroring the south row puts every tile's input edge on the band.

.. list-table:: Tile pin placement (upright tile)
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - South edge, west half
     - ``in_valid``, ``in_record``, ``in_coeff``, ``in_ready``, ``box_x``,
       ``box_y``, ``box_z``
   * - South edge, middle
     - ``core_clk``, ``rst_n``, ``scan_en``, ``idle``
   * - North edge, west half
     - ``scan_in``, ``scan_out``
   * - North edge, east half
     - ``out_valid``, ``out_owner``, ``out_force_x``, ``out_force_y``,
       ``out_force_z``, ``out_count``, ``out_ready``

Inputs in the west half and outputs in the east half mean that a tile's own
records and outputs never cross a vertical line through its middle.
The tile ignores the type and reserved bits of ``in_record``, and the top
ties them off at the tile, so 13 record bits never cross the die.

Coefficient band
----------------

A FinFET process allows no turned macros, so the 16 ``fakeram7_256x34``
macros (8.93 by 42 um) stand upright in one row as eight facing pairs.
The kit puts every signal pin of the macro on its west edge on M4.
The left macro of each pair is therefore mirrored (MY) and the right one is
upright (R0), so that their pin edges face each other across a logic column
of 11.88 um (220 sites).
Pair p (0 to 7) holds banks 2p and 2p + 1 and starts at x = 64 + 40.5p, so
the back edges of neighbouring pairs are 10.76 um apart.
The macros sit at y = 104 to 146, 7 um from each tile row.

The logic columns hold the address drivers and the gather's select gates of
their two banks.
The dispatch, with its issue registers and each bank's address register, and
the core side of the register ring fill the band's west end from x = 25 to
64.
The read-stage register of tile k sits in the band beside tile k's input
pins.

The gather is an AND-OR chain per tile along the band.
Each logic column gates the word of its banks with the tile's bank select,
and the chain carries one 34-bit partial result per tile toward the tile's
input pins.
Across any vertical line, each tile therefore needs at most 34 data nets and
its 4 select nets.

The band height is 42 um of macro plus the margins that the band's worst cut
needs.
That cut (between tile columns 0 and 1, below) carries 796 nets in the band.
At 80% it needs 995 usable tracks, of which M6 over the macros gives 492, so
the margins must give 503 tracks, which is 13.1 um at 38.5 tracks per um.
The margins are therefore 7 um on each side, and the band is 56 um high.

Strips, regions and die
-----------------------

The north and south strips are 12 um high, the channel limit.
Their worst cut carries 360 nets, which needs 450 usable tracks or 11.7 um.

The die height follows as two strips, two tile rows and the band,
12 + 85 + 56 + 85 + 12 = 250 um.

The west region is 25 um wide.
Its 6,144 queue flops are scan flops of 0.365 um² (``SDFHx1``), which with the
queue selects come to about 2,600 um².
That is 42% of the region, and the rest carries the port buffers and the
fan-out of every data pin to six entries.
The ring node sits at the region's north end, next to the ring pins.

The east region is 86 um wide.
Its 16 ``fakeregfile_128x64`` macros (8.36 by 33.6 um) form eight facing
pairs, one pair per owner bank, macro 0 mirrored (MY) on the west side of
the pair and macro 1 upright on the east side, with the bank's sum logic in
an 11.88 um column between them.
The pairs stand in two columns of four, banks 0 to 3 in the west column and
4 to 7 in the east column from south to north, 3 um apart vertically and
4 um apart between the columns.
The block is 61.2 by 143.4 um and centred on the band's height.
A 14 um column west of it holds the scatter buffers and crossbar, and a
10.8 um column east of it holds the drain buffer and the export pins.

Together with the 3 um halos beside the tile rows, the die width is
25 + 3 + 4 × 85 + 3 × 6 + 3 + 86 = 475 um.

Channels
--------

A channel is the gap between facing edges of two hard blocks, or between a
tile row and the north or south edge of the core.
Every channel is at most 12 um wide.
The west and east regions and the band's west end are logic regions, sized
from their cells, and are not channels.

.. list-table:: Channels
   :header-rows: 1
   :widths: 60 20

   * - Channel
     - Width (um)
   * - North and south strips
     - 12
   * - Band macros to either tile row
     - 7
   * - Pin edges of a coefficient pair (logic column)
     - 11.88
   * - Back edges of neighbouring coefficient pairs
     - 10.76
   * - Neighbouring tile columns
     - 6
   * - Pin edges of an owner pair (logic column)
     - 11.88
   * - Owner pairs, vertically and between the two columns
     - 3 and 4

Tracks across vertical cuts
---------------------------

The tiles own M1 to M6, and the top routes only vertically on M7 above them.
All east-west wiring of the top therefore runs in the band and the strips on
M2, M4 and M6.
A tile's records and outputs may climb over a tile on M7 to reach the band or
a strip.

Each cut is a vertical line through a tile column, taken at the column's
edge, where the tile's own input or output pins are all on one side.
You count the nets that cross the cut in each channel and divide them by the
usable tracks of that channel, and no channel may exceed 80%.
The track grid is the kit's, from ``make_tracks.tcl`` and the technology LEF.

.. list-table:: Usable tracks per um of channel height
   :header-rows: 1
   :widths: 12 26 18 14 16

   * - Layer
     - Track grid
     - Signal tracks per um
     - Counted
     - Usable per um
   * - M2
     - 7 tracks per 0.27 um row, one on the rail
     - 22.2
     - 50%
     - 11.1
   * - M4
     - 0.048 um pitch
     - 20.8
     - 75%
     - 15.6
   * - M6
     - 0.064 um pitch
     - 15.6
     - 75%
     - 11.7
   * - All three
     -
     -
     -
     - 38.5

M2 counts at half because placed cells use it for pin access.
M4 and M6 count at three quarters because straps, vias and pin access take
the rest.
The macros block M1 to M4, so over a macro only M6 counts.
A strip therefore offers 461 usable tracks.
The band offers 1,030 where a cut crosses a macro and 2,153 where it does not,
and the table uses 1,030 for every cut within the macro row.

.. list-table:: Net groups
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Nets
     - Contents
   * - Record Rk
     - 121
     - Record bits that the tile uses (115), valid, bank select (4), and
       ``in_ready`` back, from the issue register to tile k's read stage
   * - Output Ok
     - 118
     - ``out_valid``, owner (10), forces (96), count (10), and
       ``out_ready`` back
   * - Gather
     - 38 per tile
     - Partial word (34) and bank select (4), wherever banks lie on both
       sides of the cut
   * - Bank address
     - 10 per bank, 34 shared
     - Address, read enable and write enable of every bank beyond the cut,
       and the shared write data
   * - Box
     - 60
     - ``box_x``, ``box_y``, ``box_z`` to the tiles beyond the cut
   * - Control
     - 16
     - Resets, ``scan_en``, tile idle lines, stall, drain and credit control

Records of tiles 0, 1, 4 and 5 run in the band.
Records of tiles 2 and 3 climb over tile 0 to the north strip and drop over
their own tile to the band, and records of tiles 6 and 7 do the same in the
south.
Outputs of tiles 1 and 5 climb over their own tile to the band.
Outputs of tiles 0, 2 and 3 run in the north strip and outputs of tiles 4, 6
and 7 in the south strip.

.. list-table:: Nets and utilization per cut
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cut
     - North strip (461)
     - Band
     - South strip (461)
   * - West edge of column 0
     - 0
     - 1,056 of 2,153 (49%), lane queue heads into the dispatch
     - 0
   * - Columns 0 and 1
     - R2, R3, O0: 360 (78%)
     - R1, R5, gather 304, 14 banks 174, box, control: 796 of 1,030 (77%)
     - R6, R7, O4: 360 (78%)
   * - Columns 1 and 2
     - R2, R3, O0: 360 (78%)
     - O1, O5, gather 304, 9 banks 124, box, control: 740 of 1,030 (72%)
     - R6, R7, O4: 360 (78%)
   * - Columns 2 and 3
     - R3, O0, O2: 357 (77%)
     - O1, O5, gather 304, 4 banks 74, box, control: 690 of 1,030 (67%)
     - R7, O4, O6: 357 (77%)
   * - East edge of column 3
     - O0, O2, O3: 354 (77%)
     - O1, O5, control: 252 of 2,153 (12%)
     - O4, O6, O7: 354 (77%)

M7 over a tile has 1,328 tracks and carries at most 242 of these nets.
The CI floorplan check holds the placed design to this table.

Top-level pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Ports
     - Layers
   * - West
     - ``lane_valid``, ``lane_data``, ``lane_credit`` (lane 0 at the north
       end), and ``core_clk``, ``core_rst_n``, ``scan_en`` at the band's
       height
     - M4 and M6
   * - North
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_clk``, ``ring_rst_n`` above the west region
     - M5 and M7
   * - East
     - ``export_valid``, ``export_data``, ``export_ready``
     - M4 and M6
   * - South
     - ``scan_in``, ``scan_out``
     - M5 and M7


Power grid
==========

The supply is 0.63 V at the slow corner and 0.7 V at the typical corner,
where the static drop is judged.
The requirement of 3% per rail is shared between the levels, because their
drops add.

.. list-table:: Drop budget
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - At 0.7 V
   * - Tile
     - 0.5%
     - 3.5 mV
   * - Top
     - 2.5%
     - 17.5 mV

.. list-table:: Grid layers
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Rails on every row boundary, in the tile and in the top's logic
   * - M5, M6
     - Tile straps. The tile's M6 straps are its power pins. Each macro also
       gets M5 and M6 straps over it that tie its M4 pins to the M7 straps.
   * - M7
     - Top straps where there is no tile, in the regions, the band, the
       strips and the gaps between tiles
   * - M8, M9
     - Top mesh over the whole die, denser over the owner-bank block

Power enters on M9 from bumps.
Each rail has its bumps on a 50 um grid, and the VSS grid is offset from the
VDD grid by half a pitch in x and y.
The IR analysis models each bump as source points on the M9 straps that run
under its pad of 16 by 16 um.
It counts each ``fakeram7_256x34`` at 2.0 mW and each ``fakeregfile_128x64``
at 2.5 mW, and the logic at the activity of the bench's workload run.
The owner-bank macros alone draw 40 mW over the block of 61.2 by 143.4 um,
which is why the mesh over it is denser.


Clocks and scan
===============

Each level has one clock tree from its ``core_clk`` port.
The tile's tree is built when the tile is hardened.
The top's tree reaches the top's flops and the eight tile clock pins, and it
takes each tile's insertion delay from the routed tile's timing view, so that
the flops on both sides of the tile boundary are balanced.
At the top the clock pins of the 32 SRAM macros are hung on the register tree
after the tree is built, at the point whose latency matches the registers
that feed and take their data.
``ring_clk`` has a small tree of its own at the top.

Cell flavours are RVT and LVT, with SLVT only where timing needs it, at most
32% of the cells at each level.

Every flop is scanned except the stages of ``pfe_reset_sync`` and
``pfe_sync``.
A chain holds at most 600 flops and never mixes ``core_clk`` and
``ring_clk`` flops.
In ``shift`` mode both clocks run at 10 ns.
Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind ``pfe_clock_gate``, with
its SE pin driven by ``scan_en``, so shift reaches every flop behind a gate.
The flow's constraints leave ``scan_en`` free and put the scan ports in a
second SDC file, so that the flow times the shift paths and repairs their
hold.
Only the sign-off ``shift`` mode holds ``scan_en`` at 1 by case analysis.


Resets
======

Each domain has one reset synchronizer, ``pfe_reset_sync``.
Its first two flops are asserted asynchronously and released on the clock.
Two plain flops follow them, and their output is distributed as the
synchronous reset of the domain, so both edges of the distributed reset leave
a clocked flop and are timed as ordinary paths.
The tile receives the core domain's distributed reset on its port ``rst_n``.
Valid bits and other control state run on the free-running clock.
Where a flop behind a clock gate needs a reset, the reset opens its gate.

.. list-table:: Minimum length of ``core_rst_n``
   :header-rows: 1
   :widths: 80 20

   * - Step
     - ``core_clk`` cycles
   * - The pin is asynchronous, so the cycle in which it falls does not count
     - 1
   * - The two plain flops take the asserted reset (the two synchronizer
       flops assert at once)
     - 2
   * - One register stage in the reset tree, allowed at each tile port if
       the tree cannot reach every flop in one cycle
     - 1
   * - Every flop with a synchronous reset on the free-running clock takes
       it
     - 1
   * - A flop that needs a reset behind a clock gate takes it one edge
       later, after the reset has opened its gate
     - 1
   * - Margin, so that a change of the reset tree does not change this
       specification
     - 2
   * - Minimum length
     - 8

.. list-table:: Minimum length of ``ring_rst_n``
   :header-rows: 1
   :widths: 80 20

   * - Step
     - ``ring_clk`` cycles
   * - The cycle in which the pin falls
     - 1
   * - The two plain flops take the asserted reset
     - 2
   * - Every flop of the ring node takes its synchronous reset
     - 1
   * - Minimum length
     - 4

The ring domain has no clock gates and a tree of a few hundred flops, so it
needs no margin.
Both lengths also cover the two cycles that the flops of a ``pfe_sync``
need to follow their source, so no synchronizer holds a value from before the
reset when the reset ends.
What a reset of each domain does is specified in the interface document.
