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
     - In ``shift``, both clocks run at 10 ns and ``scan_en`` switches
       between shift and capture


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
     - The port is written into one of the six entries of lane k's queue at
       the west edge. The entry under the write pointer takes the lane's
       data at every edge while the lane is open and not full, so its clock
       gate's enable comes from registers; the pointer and the count move
       only when a record is offered.
   * - 2
     - Head place
     - The oldest record of the queue moves into the free one of the lane's
       two head places, which also takes its class (pair, flush, end of step
       or drop), its coefficient bank and its address. The record is held in
       the lane queue's own region at the west edge and the class, bank and
       address in the dispatch. The lane's credit is sent from this edge.
   * - 3
     - Issue register
     - Each lane's head is its older place. Each bank grants one requesting
       head by round robin, heads that want
       the winner's entry share its read, and the issue register takes the
       record and its bank. The 16 banks choose at once, each from the
       heads' one-hot bank selects and its own pointer. The issue register
       loads at every edge without a clock gate, since the read stage takes
       it only at the edge after an issue. Each bank's address register is
       loaded.
   * - 4
     - Bank and read stage
     - Each coefficient macro captures its address. The record and its bank
       move to the read-stage register of lane k.
   * - 5
     - Tile T1
     - The word of the selected bank runs along the pair chain of the
       coefficient band to the lane's tap and is captured with the record
       at the tile input.
   * - 6 to 22
     - Tile T2 to T18
     - The tile stages below.
   * - 23
     - Scatter entry
     - The tile's output record is registered at the scatter's entry for
       that tile, and its owner bank in a control register of its own.
   * - 24
     - Scatter choice
     - Each bank chooses one tile and each tile its oldest chosen record,
       passing its buffer when nothing ahead of it can go. The choice reads
       only the places' valid bits and owner banks. The choice of each bank
       and the send, load and select controls of each tile are registered.
   * - 25
     - Scatter record
     - The payload registers follow the places one cycle behind, and the
       registered send selects each tile's accepted record from them into
       its sent record. The bank's choice passes one more register.
   * - 26
     - Owner-bank input
     - The record crosses to its owner bank and is registered there. Both
       macros of the bank capture the row address at the same edge.
   * - 27
     - Sum register
     - Old sum plus force, with forwarding from the two older updates of the
       same row that are still in flight. The newest match wins.
   * - 28
     - Macro write
     - The macros write the row. A register keeps the written sum one more
       cycle for forwarding.

A pair therefore reaches its owner-bank write 28 cycles after the lane port,
which is the limit of 28, and spends exactly 18 cycles in the tile, which is
the tile's limit.
No register can be added on this path without a cycle taken elsewhere.
The scatter entry was added after run 011, whose worst setup path ran in one
cycle from a tile's output register through the scatter's choice to an
owner-bank input register across the die (-1,048 ps at the slow corner).
The tile's clock-to-output and the wire to the scatter took about 1.0 ns of
its 2.1 ns.
With the entry alone, the placed top of run 014 still missed by 366 ps from
an entry register to an owner-bank SRAM's row address, because the choice
crosses the die twice and the record once more, so the choice is registered
too.
The scatter record stage was added after run 026, in which the whole choice
still reached the places' clock-gate enables and the select of the sent
records in one cycle.
After the clock tree of run 026's trial tM, 35 place-gate enables missed by
up to 324.3 ps and 617 sent-record inputs by up to 167.0 ps.
Dispatch takes two edges because hashing, bank arbitration, the shared-read
compare and the queue pointers in one cycle measured about 2.0 ns at the slow
corner.
The hash is done before the head places, so the issue cycle starts from
registered banks and addresses.
Each bank chooses among the pair heads that want it whether or not their
tiles are ready, and a chosen head issues only if its tile's ``in_ready`` is
1, so each ``in_ready`` line reaches only its own lane's issue register,
read pointer and occupancy.
When ``in_ready`` also gated the requests, every tile's ready line ran
through every bank's choice to every lane's head register, and the placed
top of run 014 missed by 221 ps from tile 3's ``in_ready`` to lane 7's head
register.
A chosen head whose tile is not ready loses its turn, which cost the
membrane workload 0.03 pairs a cycle in the top bench's workload run (6.78
to 6.75).
The dispatch chooses as if it ran, and the run state (the register block's
run bit, through a register of its own beside the dispatch, and the
registered hold of a clear or drain) enters only the take, the last gate
before the departures, and the banks' read strobes and their pointers'
enables; each bank's address register takes the winner's address at every
edge, since the bank ignores it unless read.

Each head place keeps the bank of a pair as a one-hot select of 16 bits,
decoded at the take, and 0 for the other classes.
Each bank then chooses from the selects of the eight heads and its own
pointer, and every bank does so at the same time.
No bank number is decoded, compared or used to look up a pointer before the
winner is known.
A bank with any request has exactly one winner, so its read strobe and its
pointer's enable follow from the requests alone.
The winner lies below lane j when a request at or after the pointer lies
below j, or when there is none and any request lies below j, so the next
pointer also follows from the requests.
The winner's address is chosen by an AND-OR select driven by the bank's
winner.
The heads' 4-bit banks remain for the issue register and for the compare
that finds the heads that share the winner's entry.
In run 027's trials, measured after the tree at the slow corner with
placement parasitics, the choice that decoded each head's bank and looked up
its bank's pointer missed at ``bank_read`` by 186.4 ps, at ``bank_address``
by up to 178.2 ps and at ``bank_upper`` by 125.7 ps.
The table gives the logic cells, buffers and inverters excluded, on the
longest path into each group of registers, from a synthesis of the dispatch
alone with the flow's mapping script at 937 ps (run 027).
With ideal wires the dispatch's worst slack rose from 52.2 ps at
``bank_upper`` to 183.1 ps at ``read_place``.

.. list-table:: Logic depth of the dispatch's choice
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - Decoded banks
     - One-hot banks
   * - ``bank_read``
     - 12
     - 5
   * - ``bank_address``
     - 12
     - 9
   * - ``bank_upper``
     - 13
     - 7
   * - ``issue_valid``
     - 13
     - 10
   * - ``read_place``, ``head_valid``, ``full``
     - 12
     - 10 to 11

Each lane has two head places, so that a take never waits for the choice.
A record is taken while the lane queue holds one, the dispatch runs, the
lane has not ended its step, no end-of-step record of the lane has been
taken and not yet left, and the lane's registered occupancy is below two.
Every term is a register, or the lane queue's own count, so the take, the
lane queue's count, pointer and credit, and the clock gates of both places
never see the choice.
With a single head register the take had to know whether the head would
leave, and the whole choice ran from the head registers back to the lane
queues at the west edge: after the tree of run 026 the body gates' enables
missed by 244.3 ps, ``lane_credit`` by 237.8 ps and the queue counts by
203.5 ps.
The take fills the place under the lane's write pointer, and the choice sees
the place under its read pointer through a 2:1 select.
A departure moves the read pointer and lowers the occupancy.
A lane whose head leaves every cycle holds one record and still takes one a
cycle, so the places add no edge to the table above.
An end-of-step record stops the takes from the edge that takes it, through a
register set at its take, until it leaves and sets ``step_done``, so records
of the next step stay in the lane queue with their credits.

.. list-table:: Head place registers of lane k
   :header-rows: 1
   :widths: 30 22 48

   * - Register
     - Module
     - Content
   * - ``place_class``, ``place_bank``, ``place_address``,
       ``place_select`` of each place
     - ``pfe_dispatch``
     - Class, coefficient bank and address, and the bank of a pair as a
       one-hot select (0 for the other classes), loaded by the take through
       the place's clock gate
   * - ``write_place``, ``read_place``
     - ``pfe_dispatch``
     - The place that the next take fills, and the place that the choice
       sees
   * - ``head_valid``, ``full``
     - ``pfe_dispatch``
     - The occupancy: ``head_valid`` is 1 with one record or more, ``full``
       with two
   * - ``finish_taken``
     - ``pfe_dispatch``
     - An end-of-step record has been taken and has not yet left
   * - ``record`` of each place, ``body_place``
     - ``pfe_lane_queue``
     - The record without its types, and the lane queue's own copy of the
       write pointer. The dispatch's read pointer selects the place that
       goes to the issue register.

No stage can be added to the tile, so its stages are balanced instead.
A multiply forms its Booth-recoded partial products and reduces them by
carry-save adders in one stage, and adds and rounds in the next.
The scaling multiply takes three stages, because its 47-bit add is split over
T13 and T14.
The worst routed setup slack of every internal tile stage must lie within
150 ps of the other stages'.

.. list-table:: Tile stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work before the edge
   * - T1
     - Input register, fed from the two-record skid queue. It keeps only the
       fields that the tile uses. The box lengths pass one register inside
       the tile.
   * - T2
     - Wrapped differences, and Booth recoding of each difference
   * - T3
     - Box multiply, first half: partial products and the rounding constant,
       reduced to two rows per axis
   * - T4
     - Box multiply, second half: add, round by 2^16, clamp the distance to
       ±4,095 and flag saturation per axis
   * - T5
     - Squares of the three distances, reduced to four rows. The three
       saturation flags are joined.
   * - T6
     - Last reduction and the add that give r², then the cutoff compare
   * - T7
     - Segment register, recoding of t, and t × t reduced to two rows. For a
       restraint, delta is formed here and carried, as its quotient by 8 and
       a sticky bit, in place of C6 and Cc.
   * - T8
     - Table read, and tt rounded and recoded
   * - T9
     - c1 × t and c2 × tt for the three bases, reduced to two rows each
   * - T10
     - Adds and rounding of both products
   * - T11
     - Interpolation sum, whose top three bits are kept for the saturation
       of T12. Rounding of delta to dp, and recoding of C12 or k, of -C6 and
       of ±Cc (C6 and Cc are zero for a restraint).
   * - T12
     - Saturation of the basis values to [0, 2^24 - 1]. Scale multiply,
       first part: 20 partial-product rows reduced to five. A restraint uses
       the C12 rows with dp as the operand.
   * - T13
     - Five rows to two, and the add of their low 20 bits, which gives the
       rounding tie and the carry
   * - T14
     - Add of the high bits and the rounding by 2^17, giving the scaled term
       g without its limits, in one copy per axis. Recoding of the distances.
   * - T15
     - Vector multiply, first half: partial products per axis reduced to two
       rows. The saturation compares of g.
   * - T16
     - Add, round by 2^12 and clamp to ±(2^21 - 1), giving F. When g is
       beyond its limits, F is 2^11 times the distance, clamped, with the
       sign of the limit. The slot number is decoded.
   * - T17
     - Slot read, F and 1 added to the sums and the count and written back,
       or the slot cleared by a flush. The output record takes F for a pair,
       or the slot's sums and count for a flush.
   * - T18
     - -F sign-extended for a pair, the output register, held by
       ``out_ready``, and the one-record output skid register

The limits of g are applied to the force rather than to g, which keeps the
compare and a select of 72 loads off the vector multiply.
With g at ±(2^23 - 1), the rounded force is exactly ±2^11 times the distance
while the distance is below 1,024 in magnitude, and beyond the force clamp
from 1,024 on, so F follows from the distance alone.

The partial-product arrays of T5, T9 and T12 and the product adds of T10
are modules of their own (``pfe_tile_square_rows``, ``pfe_tile_interp_rows``,
``pfe_tile_scale_rows`` and ``pfe_tile_interp_round``).
Synthesis maps each module for its longest path and then slows the shorter
paths of the module down to that length to save area.
An array that shares its module with a longer path is slowed to that path,
and the fan-out of its digits then comes on top after placement.
A module of its own costs area, because the array is then mapped for speed.
A register whose loads lie in another module is also driven badly, because
synthesis sizes the inverter behind it for a single port load, and the
module that needs the other polarity adds an inverter of its own.
Each basis therefore has one ``pfe_tile_interp_rows``, which holds the T9
array and registers its own two copies of the recoded t and tt at T8.
With the array in ``pfe_tile_interp`` and the copies in ``pfe_tile_table``,
T9 was the slowest stage of run 015, and each copy reached its partial
products through two inverters of about 100 ps each.
In run 021 the split raised T9 at placement from 173.3 ps to 317.7 ps of
setup slack, and the tile took 62.4% of the core at global placement, under
the 64% of ``scripts/check_floorplan.py``.
The routed tile of run 021 spreads its internal stages by 119.0 ps, from T13
at 178.2 ps to T6 at 297.1 ps (``doc/tile_stage_slack.rst``).

Stages T1 to T17 each have their own clock gate and pipeline-enable
register, and ``in_ready`` is one more copy of the enable.
Registers that feed a wide partial-product array or the slot read are kept
in copies that synthesis must keep.
The recoded t and tt have two copies per basis, and the Booth digits of the
force multiply two, each copy selecting one half of the multiplicand.
The restraint flag, the top bits of each basis sum, the sign of each distance
and the scaled term have three copies, and the one-hot slot select four.
The segment register has 18 copies in the RTL, one per part of the table
read; after global placement the flow clones every pipeline-enable and
interpolation register that still reaches more than 56 gate inputs, directly
or through repeaters, by the position of its loads
(``flow/common/clone_registers.tcl``).
A copy has the register's data, scan input, scan enable and clock, so it
holds the same value in every mode without a place in a scan chain.
Every flop with a reset (valid bits, skid queue, slots, output valid and
enable registers) is clocked by ``core_clk`` directly, never through a gate,
so a reset acts while the gates are closed.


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
       moves from the queue into a head place. The pulse crosses the die
       within its output budget and is captured by the neighbour-list unit
       at the next edge.
     - 1
   * - Reaction time assumed for the neighbour-list unit, from the edge that
       captures the credit to the edge that launches the record
     - 2
   * - The record crosses the die within its input budget into the lane
       queue entry.
     - 1
   * - A head place can take the record at the next edge.
     - 1
   * - Round trip
     - 5

Six credits per lane cover this round trip with one to spare, so a lane
sustains one record a cycle.
The spare credit lets a neighbour-list unit that needs three cycles to react
still sustain the full rate.
More credits would buy nothing at this reaction time, because a lane's head
places take at most one record per cycle.
A credit returns when its record enters a head place, without waiting for
the record ahead of it to leave the dispatch.
Without contention that is edge 2, one edge after the lane port, and a
record can get its credit back while the record ahead of it still waits for
its bank or its tile.
The head places are not counted as queue entries, so a stopped lane can
hold eight records, six in its queue and two in its head places.

Tile input skid queue
---------------------

``in_ready`` is the tile's pipeline enable, a register.
Dispatch issues a record for tile k only in a cycle in which ``in_ready`` is
1, and the record reaches the tile two edges later (edge 3 to edge 5).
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

Each tile output feeds three places in ``pfe_scatter``: an entry register,
which takes every record that the tile sends, and a two-record buffer behind
it.
The entry record competes for its bank in the cycle after it enters whenever
every record ahead of it is blocked, and goes straight through if it wins.
A record that loses stays in the entry until the next record enters, and then
moves to the buffer behind the records already there.
Each bank takes at most one record a cycle by round robin over the tiles, and
each tile sends at most one record a cycle, oldest first.
This is one round of request, grant and accept, in which each bank grants
one tile and each tile accepts its oldest granted record.
The choice reads control registers only: the valid bit of every place and
the owner bank of its record, which loads under the same conditions as the
place.
Places 0 and 1 hold the bank one-hot.
The entry holds its three bits, because its register takes them from the
tile's port, whose wire crosses the die.
Each bank holds its round-robin pointer as a mask of the tiles at or after
the pointer, 1 in every bit after reset.

The choice closes a loop in one cycle, from the places' valid bits and the
pointers through the grant and the accept back to the valid bits, the
pointers, the delivered choices and the ready registers.
After the clock tree of run 027's trials this loop missed by up to 191.8 ps
(``delivered``), 189.5 ps (``bank_pointer``), 170.6 ps (``tile_ready``),
164.4 ps (``held_valid``) and 104.6 ps (``entry_valid``), so it is written
for few logic levels:

* A request, a win and an accept are each an AND-OR with a one-hot bank.
* A tile leads a bank when no tile ahead of it in the round-robin order
  requests the bank. Inside the mask these are the masked tiles below it,
  and outside the mask every masked tile and every tile below it, so both
  searches run in parallel and the tile's mask bit chooses between them.
  No shift by the pointer is needed.
* A valid place requests its own bank, so it wins when its tile leads
  there.
* The mask after the granted tile is formed beside the accept, which only
  chooses it, because an accepted tile is always the granted one.
* A tile sends at most one record, so the ready register counts the kept
  records from the valid places before the choice and whether any was sent.

The records are held in payload registers that follow the control one cycle
behind.
Each cycle the scatter registers every tile's fire, the load enables of
places 0 and 1, place 0's select and the send, and the payloads load with
these registered controls, so every payload clock gate is enabled by a
register.
The entry still takes the tile's record at the edge at which it arrives,
since the tile offers it in that cycle only, and a payload copy of the entry
takes it at the next edge.
Each payload then holds at cycle c + 1 what its place held at cycle c, which
follows from the reset by induction.
For place 0, whose controls at cycle c are those of cycle c - 1:

``P0(c + 1) = load0(c - 1) ? (held_valid1(c - 1) ? P1(c) : Pentry(c)) : P0(c)``

With ``P1(c)``, ``Pentry(c)`` and ``P0(c)`` equal to place 1, the entry and
place 0 of cycle c - 1, the right side is place 0 of cycle c.
Place 0 takes place 1's record exactly when place 1 holds one, and the
entry's otherwise, so a registered valid bit chooses its input.
The payloads carry the whole record, and synthesis removes their bank bits,
which nothing reads.

A record leaves its place when it is accepted.
At the next edge the registered send selects it from the payloads into the
tile's sent record, and each bank's choice passes two registers to meet it at
the bank's input, so the scatter adds two cycles of latency and no stall.
The sent record loads at every edge without a clock gate, since a bank takes
it only together with the delayed choice.
The scatter reports itself empty only when no place is valid and both
registers of the banks' choices are clear, so a drain never starts with a
record on its way to a bank.

The ready line is registered, and is 1 while the records kept after the
choice of the cycle and the record entering at its edge number at most two.
The scatter therefore promises to take the next record before it knows
whether a waiting record will leave: the third place holds the record that
the promise admits, and no record is ever refused or lost.
With the entry as a bare pipeline register in front of a two-record buffer,
the ready line could promise a place only while the buffer was empty, and a
tile would stop after every lost bank.

.. list-table:: Scatter registers
   :header-rows: 1
   :widths: 34 16 50

   * - Register
     - Bits
     - Content
   * - ``entry_valid``, ``held_valid``
     - 3 a tile
     - The entry and places 0 and 1 hold a record
   * - ``entry_bank``, ``held_bank``
     - 19 a tile
     - Owner bank of each place's record, one-hot in places 0 and 1
   * - ``entry``
     - 116 a tile
     - The record that the tile sent last, loaded as it arrives
   * - ``payload_fire``, ``payload_load``, ``payload_select``,
       ``payload_send``
     - 7 a tile
     - Fire, place loads, place 0's select and send of the cycle before
   * - ``payload_entry``, ``first``, ``second``
     - 348 a tile
     - The entry, place 0 and place 1 of the cycle before
   * - ``sent_record``
     - 116 a tile
     - The record accepted two cycles before
   * - ``tile_ready``
     - 1 a tile
     - The ready line
   * - ``delivered``, ``bank_source``
     - 16 a bank
     - The tile whose record the bank accepted one and two cycles before
   * - ``bank_pointer``
     - 8 a bank
     - Round-robin mask of the tiles at or after the pointer, moved past
       each accepted tile

Owner-bank forwarding
---------------------

The macros of an owner bank are read at edge 26 and written at edge 28.
A record read at edge n misses the update registered at edge n, which is
written at n + 1, and the update written at edge n itself, because a read and
a write of one row at the same edge return the old word.
The sum stage therefore forwards from those two updates, newest first, and a
register keeps the written sum for the one extra cycle.
The choice between them is registered at edge 26, as the record's row is:
the arriving row is compared with the row in the input register and with
the row in the sum register, which are the rows of the sum and written
registers at the next edge. The sum stage then starts from two registers
and not from two 7-bit comparisons with a fan-out to 128 bits.

Drain and export
----------------

The drain reads the 1,024 home beads out through the export port, one word a
cycle, and clears each row as it reads it.
It takes at least 1,024 cycles a step, and it cannot overlap the next step,
whose positions depend on this step's forces.
When the drain starts and ends is specified in the interface document.

Three places hold the words between the owner banks and the port.
They form a ring with a write pointer and a read pointer, and a word stays
in the place that took it until it leaves.
A bank is read only while the places can take every word in flight, which
are the held words, the word of the read before and the new one, so no read
waits on ``export_ready``.
The word arrives at the next edge, and the place under the write pointer
takes it through its own clock gate, enabled by the registered read and the
pointer.
The port shows the place under the read pointer through a 3:1 select, and
``export_valid`` is bit 0 of the registered occupancy.
A departure moves the read pointer and the occupancy.
In run 027 the places still formed a shift register with place 0 at the
port, so ``export_ready`` reached every place's gate enable through the
shift.
After the clock tree those enables missed by 187.4 ps at the slow corner,
because a gate's clock arrives 100 to 200 ps before its registers' clock
and leaves no room for logic behind an input port.

The 45% output budget leaves ``export_data`` 515.6 ps after the mean clock
edge.
An estimate from ``pfe_export`` synthesized alone (slow corner, RVT cells,
ideal clock, no wires) puts the select's path at 332 ps at most, against
118.5 ps for a register that drives the pin directly.
Of the 332 ps, 208 ps are the read pointer's register driving its 130 loads
without a buffer tree, and 124 ps the ``AO222x2`` that drives the pin.

.. list-table:: Export registers
   :header-rows: 1
   :widths: 34 16 50

   * - Register
     - Bits
     - Content
   * - ``word`` of each place (``g_place[i]``)
     - 384
     - The held word, loaded through the place's clock gate
   * - ``write_place``, ``read_place``
     - 6
     - One-hot pointers to the place that the next word fills and the
       place at the port
   * - ``held_valid``
     - 3
     - Occupancy as a thermometer code, whose bit 0 drives ``export_valid``
   * - ``drain_index``, ``all_read``
     - 11
     - The next home index to read, and whether all 1,024 have been read
   * - ``read_pending``, ``pending_bank``
     - 4
     - A bank was read at the last edge, and which one
   * - ``drain_done``
     - 1
     - The end of the drain

The end of the drain depends on ``export_ready`` at the east edge, and it
clears ``step_done`` of every lane in the dispatch at the band's west end.
In one cycle that path missed by 190.9 ps after the tree (run 026), so the
export registers the end beside the port (``drain_done``), and the clear
comes one cycle after the last word moves.
The drain flag itself is cleared by the same register.
Cleared a cycle earlier, it would let the drain start again on the
``step_done`` bits that are still set.
The dispatch's hold falls a cycle after the drain flag, through its own
register, so no record of the next step is taken before ``step_done`` is
clear.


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
The reference model chose F by running each candidate below on the membrane
workload of the Throughput section, with the workload's own type numbers,
with the eight types numbered 0 to 7, and with eight random numberings.
The figures come from ``python3 model/pfe_cycle.py --report`` (seed 1).

.. list-table:: Hash candidates on the membrane workload
   :header-rows: 1
   :widths: 16 30 14 12 14 14

   * - Candidate
     - F
     - Conflicts per pair
     - Pairs a cycle
     - Pairs a cycle, types 0 to 7
     - Lowest of 8 random numberings
   * - CRC-4, chosen
     - As above
     - 0.051
     - 6.75
     - 6.57
     - 4.69
   * - Fold
     - ``b[3:0] ^ {b[5:4], a[1:0]}``
     - 0.204
     - 5.76
     - 4.35
     - 4.90
   * - Low bits
     - ``b[3:0]``
     - 0.261
     - 5.79
     - 4.99
     - 4.67
   * - Multiplicative
     - bits 7 to 4 of ``{a[1:0], b} × 0xB5``
     - 0.130
     - 6.16
     - 6.66
     - 5.21

The CRC-4 is best on the workload's own numbering but no better than the
others on an unlucky one.
A force field whose type numbers give a low rate can be renumbered, since
the types are only indices into the coefficient banks.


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

The LSB of F follows from the LSB of g times u times 2^12, which is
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
Below the saturation distance the sampled basis is held at 2^24 - 1, which
lies inside the excluded volume of the beads. In the segment where
saturation ends the table can lie up to 4% below it.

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
The pair phase runs from the first lane record of the step to the credit of
the last end-of-step record, which returns as that record enters a head
place, so flushes, conflicts and stalls count against it.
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
     - 6.75
     - 5,632
     - 1,049
     - 5.69
   * - Random owners
     - reference model
     - 6.68
     - 5,688
     - 1,049
     - 5.64
   * - Random types
     - reference model
     - 5.99
     - 6,346
     - 1,049
     - 5.14
   * - Membrane
     - top bench run workload
     - 6.75
     - 5,632
     - 1,051
     - 5.69

The model rows come from ``python3 model/pfe_cycle.py --report`` (seed 1,
CRC-4 hash).
That command models 8 slots, and with ``--slots 4`` it prints the same
figures.
Each workload is one step of 38,004 pair records (720 of them restraints)
and 1,024 flushes for 1,024 home beads.
The membrane workload is a box of 3.58 by 3.58 by 9.26 nm with 40 lipids of
12 beads and 544 water and ion beads of 8 types, listed to 1.253 nm, so that
a third of its pairs lie beyond the cutoff.
Random owners gives the beads their owner indices in a random permutation,
and random types draws every bead's type uniformly from the 48 pair types.
The model has the same 28 edges from the lane port to the macro write as the
RTL, with the scatter entry at edge 23, the scatter choice at edge 24, the
scatter record at edge 25 and the owner-bank input at edge 26, and the bench's
figures on the RTL differ from it only by 2 cycles of drain.
The second head place of each lane left every figure of the table and the
membrane workload's 1,938 conflicts unchanged, in the model and in the
bench, because six credits already kept a lane's queue from running empty
behind a waiting head.

The model also measured the margins of the membrane rate.
Without the drop of pairs beyond the cutoff it falls to 5.26.
A tile that stopped two cycles after its scatter buffer filled would give
6.75, and with the fold hash 5.76.

The bench prints the sustained rate as ``FIGURE sustained_pairs_per_cycle``,
with ``drain_cycles`` and ``step_pairs_per_cycle`` beside it, and its run
gives the switching activity for power analysis.


Sizes
=====

The cell counts of the requirements were estimates, and the first syntheses
showed them to be low.
The tile synthesized to about 39,400 cells at four slots against the
estimate of 27,000, and the top's own logic to about 68,000 cells against
20,000.
The planned sizes locked in the sign-off limits are these estimates, so they
sit below the measured sizes.
The locked cell limits are twice the estimates (54,000 and 40,000), and
sign-off takes a synthesized netlist of up to 1.5 times the limit, buffers
and ties aside, which is 81,000 cells for the tile and 60,000 for the top.
The tile is well within that.
The top, at 60,829 cells as sign-off counts them, is over it by 829 cells,
and the item stands on the pending list.

``SLOTS`` was planned at 8 and is set to 4, the value within the accepted
range of 4 to 16 that brings the tile nearest 27,000 cells.
The slot array costs about 470 cells and 110 flops a slot, so the tile is
about 37,500 cells plus 470 a slot.
Scan chains hold at most 600 flops, so each level needs at least its scanned
flops divided by 600, rounded up, per clock domain.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Planned
     - Measured
     - Run
   * - Tile cells
     - 27,000
     - 40,629 at RTL freeze (39,366 first, 41,562 at 8 slots)
     - First make signoff (tile first synthesis)
   * - Tile flops
     -
     - 4,349 (4,797 at 8 slots)
     - Tile first synthesis
   * - Tile cell area
     -
     - 5,240 um²
     - Tile first synthesis
   * - Tile clock gates
     -
     - 17
     - Tile first synthesis
   * - ``SLOTS``
     - 8
     - 4
     - Tile first synthesis
   * - Tile scan chains (``TILE_SCAN_CHAINS``)
     - 12
     - 12 chains of at most 380 flops (4,555 scan flops), 8 needed
     - First make signoff
   * - Tile utilization
     - 58%
     - 58.0% of the core in logic cells once placed in the 100.44 um
       outline (59.6% in the 99.09 um outline of run 013)
     - Tile outline and register copies
   * - Top cells, tiles excluded
     - 20,000
     - about 68,000, 60,829 as sign-off counts them
     - Top first synthesis, sign-off size check
   * - Top flops
     - about 14,400 on ``core_clk`` and 330 on ``ring_clk``
     - 15,971, about 15,600 of them scanned on ``core_clk``
     - Top first synthesis
   * - Top cell area, macros excluded
     -
     - 9,950 um²
     - Top first synthesis
   * - Top scan chains (``TOP_SCAN_CHAINS``)
     - 24 or 25 on ``core_clk`` and 1 on ``ring_clk``
     - 35 on ``core_clk`` and 1 on ``ring_clk`` of the top's own, and the
       tiles' 96 chains passed through, 132 ports in all. The scatter's
       payload stage and the second head places brought the top's
       ``core_clk`` scan flops to 20,072, more than 33 chains of 600.
     - Stitching of run 027

The runs are recorded under the same titles in the run records.
The largest units of the top are the scatter (15,500 cells), the dispatch
(9,700) and the gather (9,000).
Each owner bank has about 2,000 cells and each lane queue about 1,500.
The lane queues' entries hold 6,144 of the top's flops.
The top's own ``core_clk`` flops need at least 34 chains of at most 600 (35
are used), and the tiles' chains
come out on ports of their own, because a tile chain and a top segment
together would pass 600.
The second head place of each lane adds 1,088 flops, 116 a lane in the lane
queue (the record without its types, and the place pointer) and 20 in the
dispatch (class, bank, address and the place state), and the registered
drain end one more.
A Yosys count of the top's own logic gives 17,624 flops before these
changes and 18,713 after them.
The scatter's payload stage adds 1,024 more.
The top's own ``core_clk`` scan flops then number 20,072 (run 027's
``tS``), stitched into 35 chains of at most 574 (ports 96 to 130), and its
``ring_clk`` chain moves to port 131.
The scatter's one-hot place banks and mask pointers add 120 more (80 and
40), and the one-hot bank selects of the head places 256, 16 in each of the
16 places, so the top's own ``core_clk`` scan flops come to 20,454, in 35
chains of at most 585 (run 027, ``tU``).


Floorplan
=========

The die is a rectangle of 533.79 by 292.68 um, with the core 1.08 um inside
each edge.
It follows from the tile's outline, which the first syntheses fixed, and
stays fixed from RTL freeze.
The tiles stand in two rows of four with the coefficient band between them
and a strip of 11.88 um (44 rows) between each row and the core's north or
south edge.
The lane queues have a logic region along the west edge, and the scatter,
owner banks and export a logic region along the east edge.
The floorplan script ``flow/quena_pfe/floorplan.tcl`` finds the blocks by
master and derives every position below from the core, the block sizes and
a few margins.

.. list-table:: Regions (x and y in um from the south-west corner of the die)
   :header-rows: 1
   :widths: 22 18 18 42

   * - Region
     - x
     - y
     - Contents
   * - West region
     - 1.08 to 28.94
     - 1.08 to 291.60
     - Lane queues, with the lane pins on the west edge
   * - South strip
     - 28.94 to 444.31
     - 1.08 to 12.96
     - Channel south of the south tile row
   * - South tile row
     - 28.94 to 444.31
     - 12.96 to 113.40
     - Tiles 4 to 7, west to east, mirrored (MX)
   * - Band
     - 28.94 to 444.31
     - 113.40 to 179.28
     - Dispatch and registers at the west end, then the 16 coefficient
       macros, read stages and gather, and the scatter's buffers at the
       east end
   * - North tile row
     - 28.94 to 444.31
     - 179.28 to 279.72
     - Tiles 0 to 3, west to east, upright (R0)
   * - North strip
     - 28.94 to 444.31
     - 279.72 to 291.60
     - Channel north of the north tile row
   * - East region
     - 444.31 to 532.71
     - 1.08 to 291.60
     - Scatter, owner banks, drain and export, with the export pins on the
       east edge

Tiles
-----

The tile's die is 100.44 um square, with the core 1.08 um inside each edge
(98.28 um, 1,820 sites by 364 rows).
It is sized for the frozen RTL at four slots and 58% utilization after the
scan flops replace the plain ones, and the placed tile's logic cells fill
58.0% of the core (run 016, Tile outline and register copies).
Tile column c (0 to 3) starts at 28.944 + 104.976c um from the west edge, so
neighbouring tiles are 4.536 um apart.
The north row is upright and the south row mirrored (MX).

The tile routes on M1 to M6 and keeps every signal pin on M5.
Its inputs sit on its south edge, which faces the band in the north row and,
mirrored, in the south row.
Its output record and handshake sit on its north edge, which faces the north
strip in the north row and, mirrored, the south strip in the south row, so
that the strips carry the tiles' outputs east to the scatter and the band
carries only records, coefficients and box lengths.
With every pin on the band edge, global routing overflowed the band while
the strips stayed empty (run 010).
The pins of each edge run west to east in the order of the data flow.

.. list-table:: Tile pins, west to east along each edge
   :header-rows: 1
   :widths: 18 22 60

   * - Edge
     - Group
     - Pins
   * - South
     - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - South
     - Inputs
     - ``box_x``, ``box_y``, ``box_z``, ``in_valid``, ``in_record``,
       ``in_coeff``, ``in_ready``
   * - South
     - Clock, reset and state
     - ``core_clk``, ``rst_n``, ``idle``
   * - North
     - Outputs
     - ``out_ready``, ``out_valid``, ``out_owner``, ``out_count``,
       ``out_force_x``, ``out_force_y``, ``out_force_z``

The tile ignores the type and reserved bits of ``in_record``, and the top
drops them from the records in the head places.

Coefficient band
----------------

A FinFET process allows no turned macros, so the 16 ``fakeram7_256x34``
macros (8.93 by 42 um) stand upright in one row as eight facing pairs.
The kit puts every signal pin of the macro on its west edge on M4.
The left macro of each pair is therefore mirrored (MY) and the right one is
upright (R0), so that their pin edges face each other across a logic column
of 10 um.
Pair p (0 to 7) holds banks 2p and 2p + 1 and starts at x = 118.368 +
29.808p, so the back edges of neighbouring pairs are 1.87 um apart, less than
two keep-outs, and the row is centred under the tile array.
The macros sit at y = 125.33 to 167.33, about 11.94 um from each tile row.
The band's west end, 89.4 um long, is left for the dispatch with its head
places and issue registers and for the core side of the register ring.

The coefficient select is built as a chain along the row, so that a bank's
word never leaves its pair and only one 34-bit word per lane crosses any
vertical cut.
Each pair has a select module, ``u_gather/g_pair[p].u_select``, with one
stage per lane.
A lane's word leaves the row at its tap, the pair nearest its tile's
``in_coeff`` pins.
West of the tap the word moves east from pair 0, and east of the tap it
moves west from pair 7.
Each stage masks its two banks' words with two select bits, which say
whether the lane reads the pair's low or high bank, and ORs the result into
the word that comes from the pair before it.
Each pair decodes the lane's 4-bit bank number into those two bits and
holds them in registers of its own, loaded at the edge that loads the
lane's read-stage registers, on the same gated clock.
That word is zero unless the lane's bank lies behind it, so the chain needs
no select of its own, and a word passes one OR gate per pair.
The tap's stage ORs in the words from both sides.
The masks form a module inside each pair's module (``u_mask``), because
synthesis would otherwise fold the OR into the mask logic and put two gates
in every stage.

.. list-table:: Taps (x in um from the west edge of the die)
   :header-rows: 1
   :widths: 16 12 26 12 34

   * - Tile column
     - Lanes
     - ``in_coeff`` pins
     - Tap
     - Stages in the chain
   * - 0
     - 0 and 4
     - 111.0 to 123.5
     - Pair 0
     - Pairs 7 to 1 toward the tap, and the tap
   * - 1
     - 1 and 5
     - 214.7 to 227.2
     - Pair 3
     - Pairs 0 to 2 and 7 to 4 toward the tap, and the tap
   * - 2
     - 2 and 6
     - 318.4 to 330.9
     - Pair 7
     - Pairs 0 to 6 toward the tap, and the tap
   * - 3
     - 3 and 7
     - 422.1 to 434.6
     - Pair 7
     - Pairs 0 to 6 toward the tap, and the tap

The pins lie 82.1 to 94.6 um from a tile's west edge in the tile's
abstract, and pair p's logic column is centred at x = 129.7 + 29.81p.
If you move the tile's pins, derive the taps in ``rtl/pfe_gather.sv`` again.

The chain adds no pipeline stage, so edge 5 still captures the word at the
tile input.
The read of an SRAM at the far end of the row, whose word passes eight
stages, bounds that cycle.
The select registers sit in the pairs, so the lane's bank number crosses
the row in the cycle before, from the dispatch's issue register to the
pairs' decoders, with nothing else on that path.
With one bank register per lane driving the masks of all eight pairs, that
register's net and its repeaters took about 410 ps before the first OR
stage, and tile 0's ``in_coeff`` missed by 206 ps at placement and
385.8 ps during the global-route stage's repair (run 024).
Each lane's read-stage registers form a module too,
``u_gather/g_lane[k].u_read``, which holds the record during the read and
gates the clock of the lane's select registers, so that the floorplan can
keep them together beside the tile.

East region
-----------

The 16 ``fakeregfile_128x64`` macros (8.36 by 33.6 um) form eight pairs,
one pair per owner bank, standing back to back 2.01 um apart with their pins
facing out: macro 0 (xy) upright on the west side of the pair with its pins
on its west edge, and macro 1 (zc) mirrored (MY) on the east side with its
pins on its east edge.
The pairs stand in two columns of four, banks 0 to 3 in the west column and
4 to 7 in the east column from south to north, 32 um apart vertically.
The west column's pairs span x = 465.26 to 483.99 um at y = 31.15 to
261.55 um, centred on the die's height, and the east column's
x = 501.12 to 519.85 um at y = 3.07 to 233.47 um: the east column stands
28.08 um lower, as far as the core allows towards half a pair's pitch
(32.8 um), so that each SRAM's pins face the gap between two pairs of the
other column.
That leaves about 20 um of logic west of the west column, beside the
scatter's inputs at the strips' east ends, 17.1 um between the columns and
12.9 um east of the east column, so each SRAM faces a logic region of its
own.
The export pins stand on the east edge above the banks (y = 263.6 to
289.6 um).
The gaps between the pairs hold the banks' adders, the scatter's record
selects and the SRAMs' hold buffers.
With the pairs 4.32 um apart those filled the logic columns, and the gaps
overflowed global routing on M4 (run 022).
At 11.88 um the logic columns and the gaps still carried most of the 16,229
overflowed edges after the tree (run 024).
With the pairs facing across 12 um logic columns and 20 um between the tile
array and the block, the logic columns filled to 94% to 105% of their area
beside the west macros' pins, the 19 um west of the block to 50% to 100%,
while the 9 um east of it stayed empty, and the east region overflowed by
about 10,000 edges after the tree; back to back with the pins facing out it
overflows by about 3,400 (run 028).
With both columns level, the two columns' pins, adders and hold buffers
filled the 17.1 um between them to 90% to 100% of its area, and about 2,400
of the 3,026 edges that global routing overflowed after the tree lay there
(run 029); with the east column lower, about 10 (run 030).
With the stagger centred, the west column moved 16.4 um south and its lowest
SRAM stood in the way of the south strip's records into the scatter, whose
exit then overflowed by about 540 edges (run 030), so the west column keeps
its place.
The scatter, the owner banks, the export and the ring node share one fence,
the whole east region.
With the owner banks and the export fenced into the block and the scatter
into three boxes around it, global placement put 4,532 of the scatter's
cells inside the block, outside every box of its fence but inside their
bounding box, and global routing of the placed top overflowed four times as
much (run 022).

Channels
--------

A channel is the gap between facing edges of two hard blocks, or between a
tile row and the north or south edge of the core.
Every channel is at most 12 um wide.
The west region and the band's two ends are logic regions, sized from their
cells, and are not channels.
The owner banks stand in the east region, and the gaps between them and
between them and the tile array are channels.
Three of those are wider than 12 um, which misses the limit: the owner pairs
stand 32 um apart for the routing of their adders, selects and hold buffers,
as section East region derives.

.. list-table:: Channels
   :header-rows: 1
   :widths: 60 20

   * - Channel
     - Width (um)
   * - North and south strips
     - 11.88
   * - Band macros to either tile row
     - 11.93 and 11.95
   * - Pin edges of a coefficient pair (logic column)
     - 10.08
   * - Back edges of neighbouring coefficient pairs
     - 1.87
   * - Neighbouring tile columns
     - 4.54
   * - Back edges within an owner pair
     - 2.01
   * - Owner pairs, one above the other (over the limit)
     - 31.97 and 32.02
   * - Tile array to the west owner column (over the limit)
     - 20.95
   * - West owner column to the east one (over the limit)
     - 17.13

Tracks across vertical cuts
---------------------------

The tiles own M1 to M6, and the top routes only vertically on M7 above them.
Every east-west wire of the top therefore runs in the band or in one of the
strips, on M2, M4 and M6, and the floorplan is judged by the tracks that
cross the vertical cuts of the tile array.
The cuts lie 1 um inside each end of the array, at the middle of each tile
column and midway between neighbouring columns.

The table counts what global routing offers, not the raw tracks.
For each horizontal layer it takes the tracks in the band and the strips
that no macro row obstructs on that layer and that no supply wire covers,
and multiplies them by 0.75, because the flow's global router derates every
layer from M2 to M7 by 0.25.
A track through the coefficient row counts at no cut inside the row, because
a net on it cannot pass the macros, so over the row only M6 is left.
M2 counts in full, as global routing gives it: on run 028's global route of
the placed top (``tZ4``) M2 carried 400 nets across the band at the cut at
131.7 um, against 530 free tracks times 0.75, and M4 359 of 373.
An earlier count took M2 at half, for the cells' pin access, which no run had
measured; with it the placed top of run 028 read 86% at the cut at 184.1 um,
where its global route overflowed by about 20 edges.
The demand at a cut is every net with pins on both sides of it.
The band must also hold its own nets, those whose pins all lie in the band or
on its edges, within its own tracks, because such a net can leave the band
only over a tile on M7 and back.
Neither ratio may pass 80%.

.. list-table:: Offered tracks at a cut inside the coefficient row, present outline
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - M2
     - M4
     - M6
     - All
   * - Band
     - 408
     - 373
     - 692
     - 1,473
   * - Each strip
     - 220
     - 202
     - 134 to 136
     - 556 to 558
   * - Cut
     - 848
     - 777
     - 962
     - 2,588

The CI floorplan check, ``scripts/check_floorplan.py``, prints this table with
the demand at every cut of the placed top and fails at a cut above 80%.
Its earlier count took the raw tracks, with the band channels' M2 as free
through-tracks, and compared the whole cut only.
It read 75% at the worst cut of run 013, whose global routing overflowed by
68,609 edges.
On the placed top of run 014 (frozen RTL) the present count gives the band
85%, 92% and 93% at the cuts 130, 182 and 234 um (98%, 106% and 108% with M2
at half), and global routing of that top overflowed by 41,212 edges, mostly
in the band channels beside the coefficient macros.
The figures of run 018 are in its run record.

Band demand
-----------

The floorplan keeps in the band only the nets that must meet the tiles' band
edges or the coefficient macros every cycle.

.. list-table:: East-west traffic and where it runs
   :header-rows: 1
   :widths: 30 14 56

   * - Traffic
     - Nets
     - Route
   * - Lane records, valid, ``in_ready`` and ``idle``
     - about 117 a tile
     - Band, from the dispatch at its west end to each tile's band edge
   * - Coefficient words
     - 34 a lane
     - Band, along the gather chain
   * - Bank addresses and reads, and each lane's bank
     - 176
     - Band, from the dispatch to the coefficient row
   * - Tile outputs and ``out_ready``
     - 118 a tile
     - North strip for tiles 0 to 3 and south strip for tiles 4 to 7, to the
       scatter at the east end
   * - Box lengths
     - 60
     - North strip, with a repeater above each of tile columns 0 to 2, and
       in the band for column 3, to the column's copies
   * - Coefficient write data, address, bank and strobe
     - 47
     - South strip, with a repeater below each coefficient pair
   * - Tile scan chains (ports 0 to 95)
     - none
     - Vertical on M7 over the tile's own column
   * - Top scan chains (ports 96 to 131)
     - none
     - Vertical on M7 from the die edge nearest each chain's end flop

The gather selects each lane's word in a chain along the eight coefficient
pairs.
Every pair passes each lane's word one pair on towards the lane's tap pair
(pairs 0, 3, 7 and 7 for tile columns 0 to 3) and puts in its own bank's word
when the lane reads there, so at most one 34-bit word per lane crosses a cut,
272 nets, where the shared read bus put 466 across the middle cut.

The box lengths and coefficient writes change only while the engine is
stopped, so they can take the long way through a strip.
The box lengths are copied at every edge into registers of each tile
column (``g_column[c].u_box``), which drive both tiles of the column; from
the register block they reached the tiles' pins 303 ps late after the tree
(run 025).
Each coefficient pair registers the write beside its banks (strobe per
bank, address and data, on a clock gated by the strobe), so the bank decode
that chooses the address in front of each SRAM starts from a register next
to it, and the strip carries a register-to-register path of a whole cycle.
The register block's write registers themselves are placed after global
placement in the south strip below the middle of the coefficient row, with
the inverters on their outputs, so that their inputs from the register block
and their outputs to the farthest pair each take about half the way: from
the east end, the bank number took the whole cycle to the west pairs
(-225.5 ps after the tree, run 026).
A write reaches its bank two cycles after the ring's request is performed,
one more than before; the ring's next request needs a four-phase handshake
through two synchronizers each way, so no run can start before it lands.
After global placement the flow cuts each of these nets at a repeater per
tile column (box lengths) or per coefficient pair (writes) in its strip, and
each repeater drives its column's pins by a vertical drop on M7 across the
tile row.
The drop of a box length reaches both tiles of its column, because both
rows' band edges face the same band.
Tile column 3's box-length pins lie east of the coefficient row, where the
band is nearly empty while each strip carries the outputs of three tiles, so
its repeater stands in the band.

Each tile output and each tile's ``out_ready`` is cut after global placement
at a repeater at the east end of the tile's strip, 3 um inside the tile
array, so that the net from the tile's pin runs straight along the strip.
Without that repeater the net's Steiner tree bent down a gap between tile
columns towards the scatter, placement's design repair put its wire
repeaters in the 4.5 um gap (360 in the gap between columns 0 and 1), and
their pin access overflowed the gap's vertical tracks beside the strip.
Global routing of the placed top then overflowed by 9,970 edges, and by
1,746 with the repeaters (run 028).
For the same reason the flow moves every placed cell that stands on a tile
row, over a tile or in a gap, straight to the nearer edge of the row, in the
band or a strip, after placement's design repair and again after the tree
stage, ahead of legalization.
Repair puts a long net's repeaters along its Steiner tree, which ignores the
tiles, and legalization had pushed those that stood on a tile into the
nearest gap: the nets from the west region's north and south ends to the
band left theirs in the gap between tile columns 0 and 1 (run 028: 1,554
overflowed edges there, 23 once the cells were moved).

Global placement holds an EXCLUSIVE region, but neither an INCLUSIVE region
nor a partial blockage, so the floorplan fences two groups of units for it.
The lane queues are fenced into the west region, and the scatter, owner
banks, export and ring node into the east region.
Unfenced, the queues of lanes 3 and 7 moved towards their tiles along the
band, and the scatter's entry registers spread through both strips over tile
columns 2 and 3 and the band's east end, so that every record dropped through
the gap between those columns to the scatter's choice (run 020).
The fences hold for global placement alone, because a buffer that repair or
the clock tree adds joins no group and legalization would push it out.
For the same reason, timing-driven global placement keeps none of its
buffers.
The cells of the band are otherwise spread at the top's placement density of
0.45, and their own wiring is the nets with pins on both sides of a cut that
the table already counts.

Placement's design repair buffers a net of many loads as a chain, each
buffer taking the loads nearest the end of the net's Steiner tree: the
export's 128-bit bank select ran through 14 buffers in series (380 ps) and
the dispatch heads' bank numbers through six before the choice (run 026).
Before that repair the flow therefore gives every signal net of more than 32
loads, other than clocks, the scan enable and nets into a macro, a tree by
position: its loads are split at the median four ways until a group holds at
most 12, and each group but the whole gets a buffer at its centre of gravity
(``BUFx6f`` at the leaves, ``BUFx12f`` above), so the net's own driver
drives the first four.

``lane_credit`` and ``export_valid`` leave the top with about 300 ps after
their output budgets.
Each lane's credit register, its port gate and the port's own enable
synchronizer are placed beside the lane's pins on the west edge, and the
export valid register, its gate and its synchronizer beside ``export_valid``
on the east edge (see Resets).
The core reset synchronizer, whose distributed reset reaches every register
of the top, is placed at the middle of the die's width in the band's north
channel.

Top-level pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Ports
     - Layer
   * - West
     - ``lane_valid``, ``lane_data`` and ``lane_credit`` of each lane in
       turn, lane 0 at the south end, with ``core_clk`` and ``core_rst_n``
       between lanes 3 and 4
     - M4
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data`` above the east region
     - M5
   * - East
     - ``export_data[63:0]``, ``export_valid``, ``export_ready`` and
       ``export_data[127:64]`` from south to north, above the owner-bank
       block (y = 263.6 to 289.6 um)
     - M4
   * - North and south
     - ``scan_in`` and ``scan_out`` of the tiles' chains (ports 0 to 95)
       over each tile's own column, on the edge that its row touches
     - M7
   * - North and south
     - ``scan_in`` and ``scan_out`` of the top's own chains (ports 96 to
       131), each on the free track nearest its chain's end flop, on the
       nearer edge
     - M7
   * - South
     - ``scan_en`` below the east region
     - M5

Pins keep 2 um from each corner and sit on tracks clear of the supply
straps of their layer.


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

The tile grid has M1 and M2 rails, M5 straps on a 2.7 um pitch with a
second pair halfway between them, which stops 5.5 um short of the south
edge to leave the input pins' band free, and M6 straps on a 5.4 um pitch,
which are the tile's power pins.
Its static drop is 0.36% on both rails with the second M5 pair, against
0.58% without it (sign-off of runs 010 and 009).
Most of that drop was in the M1 and M2 rails on their way to the next via
stack, so halving the M6 pitch instead gained little (0.56%).

Load
----

The top draws 558.7 mW on the workload in sign-off (run 013), 0.80 A in each
rail over a die of 0.153 mm², or 3.6 W/mm² on average.
Sign-off adds the specification's 2.5 mW for a ``fakeregfile_128x64`` and
2.0 mW for a ``fakeram7_256x34`` to the power that each macro's Liberty view
gives on the workload, so it counts 8.4 mW for each owner-bank macro and
5.0 mW for each coefficient macro.
These figures rest on typical-only SRAM models and are estimates.

.. list-table:: Load by region, sign-off of run 013
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Power
     - Density
     - Current
   * - Whole die
     - 558.7 mW
     - 3.6 W/mm²
     - 5.2 A/mm²
   * - Tile (99.09 um square)
     - 34.4 mW
     - 3.5 W/mm²
     - 5.0 A/mm²
   * - Coefficient band, worst 25 um square
     -
     - 10 W/mm²
     - 14 A/mm²
   * - Owner-bank block (59.34 by 147.36 um)
     - 142 mW
     - 16.2 W/mm²
     - 23 A/mm²

Bumps
-----

Power enters on M9 from the chip's bumps.
Each rail has its bumps on a 50 um square grid, the VDD grid centred on the
die and the VSS grid offset from it by half a pitch in x and y.
A bump counts only if its 16 um pad lies inside the core.
Because M9 is thin, the drop analysis models each bump as five feed points
3.2 um apart along every M9 strap of its rail that lies wholly under the
pad.
``scripts/power_sources.py`` writes these points into the sign-off
configuration from the outline in ``flow/quena_pfe/config.mk`` and the bump
and M9 dimensions in ``flow/quena_pfe/grid.tcl``.
You run it again whenever either changes, and it stops if a pad has no strap
of its rail under it.

Mesh
----

M8 and M9 carry nothing but power, so their straps are as wide as the rules
allow (2 um) and 1 um apart, the spacing that the rules give wide straps.
Each rail's share of a layer is w/P for straps of width w on a pair pitch P,
so its sheet resistance on M8 and M9 (0.4 ohm a square in sign-off) is
0.4 P/w ohm a square.

A bump feeds the current of the square around it, I = J p² for a load J and
a bump pitch p.
On a sheet of resistance R per square, the drop from a pad of equivalent
radius a to the far corner of its square is about::

    V = I R (ln(p / (a √π)) - 0.5) / 2π ≈ 0.10 I R

for p = 50 um and a 16 um pad (a ≈ 9 um).
Of the top's 17.5 mV, 8.5 mV is given to the mesh, 6 mV to the straps, vias
and rails below it, and 3 mV is kept as margin.
The die's average load (13 mA a bump) needs R ≤ 6.5 ohm a square, which the
former mesh (1.6 um straps on a 21.6 um pitch, 5.4 ohm a square) met.
The owner-bank block, fed by its own bumps, draws 58 mA a bump and needs
R ≤ 1.4 ohm a square, so P/w ≤ 3.6.
The mesh is therefore drawn with 2 um straps on a 7.2 um pitch (1.44 ohm a
square), over the whole die, since no signal uses these layers.
On the layout of run 013 at sign-off's power, a 10.8 um pitch read 17.6 mV
on VDD and 19.6 mV on VSS at the owner-bank macros, and a 6.0 um pitch
gained less than 1 mV over 7.2 um (run 019).
The pitch also leaves at least one strap of each rail wholly under every
pad, which needs P ≤ 14 um.

Straps below the mesh
---------------------

.. list-table:: Grid layers (width, gap and pair pitch in um)
   :header-rows: 1
   :widths: 12 26 38 24

   * - Layer
     - Straps
     - Where
     - Share of the layer
   * - M1, M2
     - 0.018 rails
     - Every row boundary in the top's logic
     - Rails only
   * - M5
     - 0.12, 0.072, 2.7
     - The top's logic
     - 9% of the metal, 18% of the tracks
   * - M5
     - 0.12, 0.072, 1.08
     - Over each owner-bank macro
     - 22% of the metal, 44% of the tracks
   * - M5
     - 0.12, 0.072, 2.16
     - Over each coefficient macro
     - 11% of the metal, 22% of the tracks
   * - M6
     - 0.288, 0.096, 5.4
     - The top's logic
     - 11% of the metal, 16% of the tracks
   * - M7
     - 0.544, 0.128, 10.8
     - Over the tiles, the band and the west region, with one more pair on
       the centre line of each tile column that has none within 1.3 um
     - 10 to 12% of the metal, 13 to 15% of the tracks
   * - M7
     - 0.544, 0.128, 5.4
     - East of the tiles
     - 20% of the metal, 25% of the tracks
   * - M8, M9
     - 2.0, 1.0, 7.2
     - Whole die
     - 56%, power only

Each pair starts at its offset from the core edge, VSS first, which is also
where the pin placement expects it.
The drop below the mesh follows from the current that each strap, via and
rail segment carries.
In the owner-bank block (23 A/mm²):

* M6 straps carry the current of their 5.4 um rows to the nearest M7 strap.
  With M7 every 10.8 um that drops J P r L² / 2 = 2.4 mV (r = 1.32 ohm/um
  and L = 5.4 um), so east of the tiles M7 stands every 5.4 um (0.6 mV).
* A via stack from the M2 rail to M5 is about 20 ohm, and each rail is
  28 ohm/um (M1 and M2 together).
  With M5 every 5.4 um, the stack drops 1.4 mV and the rail 1.3 mV; with
  2.7 um, 0.7 and 0.3 mV.
  The band's clock buffers (BUFx24, about 70 uA each) stand in clusters, so
  M5 is on a 2.7 um pitch in all the top's logic, as in the tile.
* An owner-bank macro draws 12 mA through the V5 arrays where its M5 straps
  cross the six M6 straps over it. Two straps every 5.4 um gave 12 crossings
  of 5.9 ohm (5.9 mV), and straps every 1.08 um give 48 (1.5 mV).
  A coefficient macro (7 mA) has its own straps every 2.16 um.

M6 keeps its 5.4 um pitch, because it is the most congested layer of the
top's global route (11,382 of overflow in run 013).
M7 keeps its pitch over the tiles, where the top routes signals vertically.

Sign-off's solver draws each tile's current from the middle of each of its
M6 pins, so the M7 straps nearest the tile's centre line take the tile's
49 mA along those pins.
With the 10.8 um pattern laid from the core edge, that line can fall 5.4 um
from a strap, and the pins then added about 5 mV (16.4 mV at tile 1 in run
019, against 11 mV at tile 0, whose centre line falls 1.5 um from a strap).
The grid therefore adds one M7 pair on the centre line of each tile column
that has no regular pair within 1.3 um of it, moved aside in 0.128 um steps
where a scan pin's track lies under it.

The via arrays keep to the deck's cut spacing.

.. list-table:: Via arrays
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cut
     - Cut pitch
     - Gap between cuts
     - Deck's minimum
   * - V6 (M6 to M7)
     - 0.08 um
     - 0.048 um
     - 0.045 um
   * - V7 (M7 to M8)
     - 0.078 um
     - 0.046 um
     - 0.045 um
   * - V8 (M8 to M9)
     - 0.114 um
     - 0.074 um
     - 0.057 um

Drop
----

.. list-table:: Static drop at 0.7 V, runs 013 and 019 (estimates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout and power
     - Grid
     - VDD
     - VSS
   * - Run 013, sign-off's drop check
     - Former
     - 58.0 mV (8.28%)
     - 88.1 mV (12.58%)
   * - Run 013, sign-off's drop check
     - This one
     - 10.2 mV (1.46%)
     - 11.2 mV (1.60%)
   * - ``top17`` placed, flat activity
     - Former
     - 60.2 mV (8.60%)
     - 92.8 mV (13.25%)
   * - ``top17`` placed, flat activity
     - This one
     - 10.4 mV (1.49%)
     - 11.9 mV (1.69%)

The worst points are a tile and an owner-bank macro.
Run record 019 says how the figures were obtained and what was not checked.


Clocks and scan
===============

Each level has one clock tree from its ``core_clk`` port, and the top has a
small tree of its own for ``ring_clk``.
The tile's tree is built when the tile is hardened.
At the top, ``core_clk`` enters on the west edge between lanes 3 and 4 and
reaches four kinds of sinks: 16,288 registers behind 131 clock gates, 1,031
ungated registers, eight tiles and 32 SRAMs with 48 clock pins.
Every register of the top is held to the mean arrival of all of them,
because the port budgets count from that mean and sign-off allows the
registers at the ports 5% of the period (46.9 ps) from it.

Trunk and branches
------------------

The tree builder builds the trunk from the port to the clock gates and,
separately, the tree of the ungated registers, in clusters of at most 10
sinks within 20 um, with 60 um between buffers and ``BUFx24`` LVT buffers
throughout.
It then balances the two with chains of delay buffers.

Below each clock gate the flow builds the branch again after the tree.
A gate whose registers reach over more than 60 um, the tree's buffer
distance, is first copied: its registers are cut into parts no wider or
taller than 60 um, at the widest gap of more than 10 um along the longer
side or else at its middle.
The part nearest the gate keeps it, and every other part gets a copy of the
gate on the same enable and scan enable (``u_icg_clone1`` and so on).
Each gate then stands at its part's centre, so it drives its branch over a
few microns.
In each part the registers are cut four ways, each cut along the longer
side of the group at the widest gap in its middle half, or at the median
where no gap is wider than 10 um, until a leaf holds at most 12 registers.
Each group gets a ``BUFx12f`` at its centre of gravity, so every register of
a gate sits the same number of buffers below it.
The tree builder's own branches had placed leaf buffers up to 100 um from
the scatter's entry registers that they drove, and 519 clock pins came out
over 60 ps of slew at the typical corner (run 017, placement estimate).
With one gate for each enable, the dispatch's and the gather's registers
spread up to 314 um along the band, an ``ICGx1`` drove 120 um of wire to its
branch (329 ps of slew), and a leaf hung 235 um from its parent (run 023).

Balance to the mean
-------------------

Once the branches stand, the flow measures the mean arrival of all
registers and moves the groups: first the ungated registers as one group
below their deepest common buffer, then each leaf of the ungated tree and
the registers of each clock gate and copy.
Ungated registers that the tree builder left on a net among its buffers
get a ``BUFx12f`` leaf of their own for each part of 20 um.
A group's input is hung on the tree net whose arrival at its driver, with
up to eight buffers in series, brings the group nearest the mean.
With at most three, leaves of the scatter's ungated registers whose nearest
tree nets came about 130 ps too early stayed up to 124 ps after the mean
(218 registers beyond 46.9 ps), and with eight 101 registers lie beyond it,
up to 105.5 ps (run 027, ``tS`` and ``tS3``).
A group never hangs on a leaf's output or on another group's delay chain,
since the balance moves the groups one after another: a scatter leaf hung on
a neighbour leaf's output, the neighbour then moved a level later, and the
first leaf's registers ended 151.6 ps after the mean (run 027, ``tU``).
Without those nets the farthest register lies 67 ps from the mean on M5's
wires, against 159 ps (``tU4``).
Nets within 40 um (80 um for the whole ungated tree) are tried with any
number of buffers, and nets up to 120 um away with a buffer at least every
40 um, spread along the way.
Each arrival is taken twice, with clock wires on M5's resistance and on the
platform's 51 ohm/um, and the net that leaves the group nearest the mean in
the worse of the two is chosen, so the choice does not rest on one
estimate of the wires.
The balance runs twice, so that the second pass starts from the arrivals
that the first one's buffers, counted at 25 ps each, really give, and delay
buffers left without a load are removed.
A group stays where it is only if it lies within 12 ps of the mean in both
estimates and its input within 40 um of its driver.
The port registers are balanced like any other leaf: the lane queues'
credits, counts and write pointers at the west edge had hung on buffers up
to 91 um away and came 91 ps after the mean (run 023).

Tiles and SRAMs
---------------

The tiles and the SRAMs are taken off the clock before the tree and hung on
it afterwards, each through a buffer of its own.
With the tiles on the tree, the tree builder put them and the clock gates
on one macro tree and the ungated registers on another behind delay
buffers, and clocked the two hundreds of picoseconds apart (run 009).
The tree builder can take each macro's insertion delay from its Liberty
view, but it balances the macro tree against the register tree as a whole,
not each macro against the registers next to it, and it would put the
SRAMs on the same macro tree as the clock gates, whose pins lie a gate and
a branch ahead of their registers.
The hook measures each macro against its own neighbourhood instead.

A tile joins the tree net whose arrival, plus its buffer and the tile's own
clock latency from the routed tile's slow view (274 ps), comes nearest the
mean arrival of the top's registers within 120 um.
An SRAM joins the tree net within 40 um (else 80 um) whose arrival, plus one
to three buffers, comes nearest the mean of the registers within 40 um, with
at most four SRAMs on a net.
Both are then measured, and each tile and SRAM is moved to the net that
brings it nearest its aim with the delay from the net to its pin as
measured: a ``BUFx24`` driving both clock pins of a register file (25 fF
each) takes about 55 ps, not the 25 ps of a lightly loaded buffer.

Arrival by group
----------------

You can list the arrival of each group with
``scripts/reports/clock_groups.py``, which reads a database after the tree
and prints, for each corner, every group's sinks, least, mean and largest
arrival, its distance from the mean of all registers, and the clock-pin
slew.

.. list-table:: Arrival after the tree, slow corner, placement estimate with the platform's clock wires (run 023, build ``clock_t1``); the mean of all 17,319 registers is 735.3 ps
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - Sinks
     - Arrival, ps
     - Farthest from the mean, ps
     - Over 46.9 ps
   * - Ungated registers
     - 1,031
     - 712.7 to 796.0
     - 60.7
     - 4
   * - Core reset synchronizer, among them (two are port registers of ``core_rst_n``)
     - 4
     - 795.8 to 796.0
     - 60.7
     - 4
   * - Lane queues (port registers of the eight lanes)
     - 6,184
     - 712.3 to 768.4
     - 33.1
     - 0
   * - Export (port registers)
     - 270
     - 722.7 to 768.3
     - 33.0
     - 0
   * - Scan chain ends (port registers)
     - 60
     - 704.4 to 766.1
     - 30.9
     - 0
   * - Gated registers of the dispatch
     - 2,000
     - 705.0 to 756.5
     - 30.2
     - 0
   * - Gated registers of the gather
     - 1,056
     - 704.3 to 757.2
     - 30.9
     - 0
   * - Gated registers of the scatter
     - 3,688
     - 727.2 to 757.5
     - 22.2
     - 0
   * - Gated registers of the export
     - 384
     - 722.7 to 772.4
     - 37.2
     - 0
   * - Gated registers of the owner banks
     - 3,064
     - 705.4 to 774.4
     - 39.1
     - 0
   * - Owner-bank SRAM clock pins
     - 32
     - 727.8 to 775.1
     - 39.8
     - 0
   * - Coefficient-bank SRAM clock pins
     - 16
     - 718.2 to 757.7
     - 22.4
     - 0
   * - Tiles, with their own 275 ps
     - 8
     - 703.6 to 792.3
     - 57.0
     - 1

The lane queues and the export are listed without the core reset
synchronizer, which the report also lists under them.
At the typical corner no clock pin of the top exceeds 60 ps of slew (29 ps at
the scatter's entry registers), and the farthest register lies 57.7 ps from
the mean.
The registers over 46.9 ps are the four flops of the core reset
synchronizer: their two leaves hang on a net 77 um away through one buffer,
which the balance counts at 25 ps and which takes about 77 ps on the
platform's wires.
With clock wires on M5's resistance every register of the same build lies
within 42.9 ps of the mean.
A clock gate's enable is timed at the gate's clock pin, which comes 57 to
131 ps ahead of its registers (the gate and its part's branch; up to 327 ps
while one gate drove registers along the band), so an enable that comes from
a port has that much less time.
After the tree the worst setup path still ends at a dispatch gate's enable
(-320.4 ps before routing).
These figures are estimates at placement.
On run 017's tree the global-route estimate read the ungated registers,
whose tree has the longest wires, 63 ps after the mean, and 375 port
registers beyond 46.9 ps at the slow corner (36 at the typical), much as it
read the stock tree of run 014 (87 ps).
On run 013's routed layout the report reads sign-off's port skew (478
registers beyond 46.9 ps against sign-off's 477, worst 102.9 ps) and clock
slew (155 pins over 60 ps, 421.6 ps), and on that tree the placement estimate put the ungated
registers 46 ps after the mean, the global-route estimate 65 ps and the
routed layout 27 ps, so the flow balances on the placement estimate, the
nearer of the two.
The same routed layout also shows what the estimates miss: the gather's
branches, routed through the overflowed band, reached 424 ps of clock slew
where the placement estimate read 148 ps.

Scan
----

Every flop is scanned except the stages of ``pfe_reset_sync`` and
``pfe_sync``.
A chain holds at most 600 flops and never mixes ``core_clk`` and
``ring_clk`` flops.
Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind ``pfe_clock_gate``, with
its SE pin driven by ``scan_en``, so shift reaches every flop behind a gate.

The tester keeps ``scan_en`` low through functional operation and changes
it only in ``shift`` mode, between the shift and capture cycles of the
10 ns test clocks, which it runs in phase on ``core_clk`` and ``ring_clk``.
The constraints follow that.

.. list-table:: ``scan_en`` by mode
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - Constraint
   * - ``func``
     - Held at 0 by case analysis, so every flop takes D and every clock
       gate follows its enable.
   * - ``shift``
     - An input on both clocks: 40% of the 10 ns period outside at the top
       (30% at the tile), minimum 0, so shift, capture and the change of
       ``scan_en`` itself are timed at 100 MHz, hold included.
   * - flow
     - The same input delays, bounded by ``set_max_delay`` of one shift
       period, while ``core_clk`` runs at 937.5 ps, so the flow times and
       repairs the shift paths without building a 937.5 ps tree for
       ``scan_en``.

The flow's constraints are the sign-off files read with no mode named.
The bounds between ``core_clk`` and ``ring_clk`` start at the registers of
each clock, so the paths of ``scan_en`` into either clock's flops are
ordinary paths of the tester's cycle, not crossings.

At the top the flow replaces the resizer's buffers on ``scan_en`` by a tree
built by position: the 17,785 SE pins are split at the median, four ways,
until a group has at most 24 pins, with a ``BUFx4f`` at each group's centre
and ``BUFx12f`` above.
Its slew stays under the 320 ps limit before repair (261 ps), and groups of
up to 72 pins reached 674 ps (run 017).

The chains are stitched after global placement, by clock gate and position,
before the tree exists.
Once the tree is built, each chain keeps its flops and its first and last
flop, whose ports stand beside them, and its flops are put in order again
leaf by leaf: the nearest leaf next, and in each leaf the nearest flop next.
Two neighbours on different leaves see the leaves' skew in their shift
path, and the global-route stage's hold repair had stopped at such a scan
input, whose flop was clocked 88 ps after its neighbour (run 026).
On run 026's placement the new order cuts the neighbours on different
leaves from 7,014 to 2,752 and the tree stage's hold buffers from 11,408 to
10,629 (run 027, ``tR``).

Cell flavours are RVT and LVT, with SLVT only where timing needs it, at most
32% of the cells at each level.


Resets
======

Each domain has one reset synchronizer, ``pfe_reset_sync``.
Its first two flops are asserted asynchronously and released on the clock.
Two plain flops follow them, and their output is distributed as the
synchronous reset of the domain, so both edges of the distributed reset leave
a clocked flop and are timed as ordinary paths.
The tile receives the core domain's distributed reset through the one
register stage that the table below allows, in each tile column's box stage
(``g_column[c].u_box``), so the column's two tiles leave reset a cycle after
the top: from the synchronizer at the middle of the die, the reset reached
tile 7 after the whole cycle (run 026).
The outgoing valid and credit ports are held low from the moment a reset
input falls by the synchronizer's asynchronous stages.
Each lane's ``lane_credit`` and the export's ``export_valid`` have
synchronizers of their own beside their pins (``g_lane_port[k].u_port_reset``
and ``u_export_port_reset``), whose released stages are left unused: from the
middle of the die, the enable reached the west edge after about 400 ps against
the 300 ps that the lane's output budget leaves (run 026).
The copies may release a cycle apart, which no port shows, since no credit or
export word leaves before the owner clear has ended.
Valid bits and other control state run on the free-running clock.
No flop with a reset sits behind a clock gate, so a reset acts while the
gates are closed.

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
   * - Margin, so that a change of the reset tree does not change this
       specification
     - 3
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
