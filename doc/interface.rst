===================
Quena-PFE interface
===================

Quena-PFE takes pair records on eight lanes, adds the forces into its owner
banks and sends the sums out on the export port at the end of each step.
You control it, load its tables and read its counters over a register ring on
its own clock.
This document specifies what you see at the ports of the top level
``quena_pfe`` and of the hardened tile ``pfe_tile``, and at the ring
registers.
The arithmetic, the pipeline and the reset lengths are specified in the
Quena-PFE plan.


Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted asynchronously
   * - ``lane_valid``
     - in
     - 8
     - ``core_clk``
     - Lane k sends a record in this cycle. Ignored during the core reset and
       the owner clear.
   * - ``lane_data``
     - in
     - 1024
     - ``core_clk``
     - Lane k's record on bits 128k + 127 to 128k
   * - ``lane_credit``
     - out
     - 8
     - ``core_clk``
     - One credit for lane k in each cycle in which bit k is 1. Low from the
       moment ``core_rst_n`` falls until the owner clear has ended.
   * - ``export_valid``
     - out
     - 1
     - ``core_clk``
     - An export word is offered. Registered, and low from the moment
       ``core_rst_n`` falls.
   * - ``export_data``
     - out
     - 128
     - ``core_clk``
     - Export word, from one of three registers through a 3:1 select
   * - ``export_ready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes the word. A word moves in a cycle in which
       ``export_valid`` and ``export_ready`` are both 1.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A ring word arrives in this cycle
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - A ring word leaves in this cycle. Registered, and low from the moment
       ``ring_rst_n`` falls.
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - Ring word, registered
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - ``TOP_SCAN_CHAINS``
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``TOP_SCAN_CHAINS``
     - both
     - Scan chain outputs

``TOP_SCAN_CHAINS`` and the other sizes are set in the package ``pfe_pkg``.
The scan ports carry the tiles' chains first and then the top's own, so
that no chain holds more than 600 flops:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Pins (M7)
   * - 0 to 95
     - Chain ``c`` of tile ``t`` on port ``12t + c``, passed straight through
     - ``core_clk``
     - North edge above tiles 0 to 3, south edge below tiles 4 to 7, over
       the tile's own column
   * - 96 to 130
     - The top's own ``core_clk`` flops, stitched by the flow
     - ``core_clk``
     - North or south edge, whichever is nearer, on the free track nearest
       the chain's first flop (``scan_in``) or last flop (``scan_out``)
   * - 131
     - The top's own ``ring_clk`` flops, stitched by the flow
     - ``ring_clk``
     - As ports 96 to 130

In the RTL, ports 96 to 131 are tied to 0 and the flow drives them from
the stitched chains.
Because the chains are stitched by placement, the positions of ports 96 to
131 follow the placed flops, and the flow prints them when it stitches the chains.
``scan_en`` is on the south edge below the east region, on M5.


Pair lanes
==========

Records
-------

Each lane carries one 128-bit record a cycle.
Positions are fractions of the box, and the owner index is
``{row[6:0], bank[2:0]}``, so consecutive home beads fall in different owner
banks.

.. list-table:: Lane record
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``xi``
     - x of bead i
   * - 31:16
     - ``yi``
     - y of bead i
   * - 47:32
     - ``zi``
     - z of bead i
   * - 53:48
     - ``type_i``
     - Type of bead i, or the first half of a restraint class
   * - 54
     - ``sign_i``
     - Charge sign of bead i, 1 for negative
   * - 70:55
     - ``xj``
     - x of bead j
   * - 86:71
     - ``yj``
     - y of bead j
   * - 102:87
     - ``zj``
     - z of bead j
   * - 108:103
     - ``type_j``
     - Type of bead j, or the second half of a restraint class
   * - 109
     - ``sign_j``
     - Charge sign of bead j
   * - 119:110
     - ``owner``
     - Owner index of bead j for a pair, of bead i for a flush
   * - 120
     - ``restraint``
     - 1 for a bond or angle restraint, 0 for a non-bonded pair
   * - 124:121
     - ``slot``
     - Resident slot of bead i in the tile
   * - 126:125
     - ``op``
     - 00 pair, 01 flush slot, 10 end of step, 11 reserved
   * - 127
     -
     - Reserved, ignored

A flush record uses only ``owner``, ``slot`` and ``op``.
An end-of-step record is recognised by ``op`` alone, and all its other fields
are ignored.
A pair has types below 48, and a restraint has ``type_i`` from 48 to 63.
A pair with a type of 48 or more is a workload error, and the engine still
reads the coefficient entry that the address rule of the plan gives.

Credits
-------

The neighbour-list unit sends a record on lane k only while it holds a credit
for lane k, and each record uses one credit.
It holds no credits after a core reset.
It gains one credit for each cycle in which ``lane_credit[k]`` is 1.

After a core reset, the engine clears its owner banks for 128 cycles and then
gives every lane six credits in six consecutive cycles.
Counting the first rising edge of ``core_clk`` at which ``core_rst_n`` is
high as edge 1, every ``lane_credit`` bit is 1 in the six cycles that follow
edges 135 to 140.
After that, lane k gets one credit back for each record that leaves its
queue for one of the lane's two head places, before dispatch has decided
whether the record is issued, dropped or consumed as an end of step.
Each pulse lasts one cycle and is high in the cycle after the edge at which
the record leaves the queue, or later while the initial credits are still
being sent or another credit of the lane is owed.
A record that reaches an empty queue while dispatch runs and the lane's head
places hold at most one record leaves at the next edge, so its credit is
high in the second cycle after the one in which it was sent.
A record can leave the queue while the record ahead of it still waits in
the other head place, so its credit can return before the records ahead of
it have been issued.

A record sent without a credit is lost when the lane's queue is full.

Dispatch
--------

Each lane has two head places after its queue, and the lane's head is the
older record in them.
A lane's oldest record moves from the queue into a head place while
``CONTROL.run`` was 1 in the previous cycle, neither the owner clear nor the
drain was running in the previous cycle, the lane has not ended its step,
no end-of-step record of the lane waits in a head place, and at most one
head place held a record at the start of the cycle.
A record that leaves the head places in the same cycle does not free its
place for that cycle's move, so a lane whose head leaves every cycle keeps
one record in its head places and moves one record a cycle.
The run bit and the clear and drain flags reach dispatch one cycle late
through registers, because they come from the east end of the die.
While ``CONTROL.run`` was 1 and neither the clear nor the drain was running
in the previous cycle, dispatch acts on the lane's head as the table below
gives.
Records of one lane leave the queue and the head places in order.
Lanes are independent of each other, except where they meet at a coefficient
bank.

.. list-table:: What dispatch does with a lane's head
   :header-rows: 1
   :widths: 28 72

   * - Head
     - Action
   * - Pair, slot below ``SLOTS``
     - Issued to tile k in a cycle in which tile k's ``in_ready`` is 1 and
       the lane is granted its coefficient bank. Counted in ``PAIRS``.
   * - Flush, slot below ``SLOTS``
     - Issued to tile k in a cycle in which tile k's ``in_ready`` is 1,
       without a bank read. Counted in ``FLUSHES``.
   * - Pair or flush, slot of ``SLOTS`` or more
     - Dropped and counted in ``DROPPED``. The credit is returned.
   * - Op 11
     - Dropped and counted in ``DROPPED``. The credit is returned.
   * - End of step
     - Consumed, and the lane has ended its step. The credit is returned.
       The lane takes nothing more until the drain has ended.

Lane k always feeds tile k, and the resident slots of tile k serve lane k
alone.


Coefficient banks
=================

The 16 banks hold 4,096 entries of 34 bits.
You load them over the ring, and they keep their contents through a core
reset.
Scan shift and power-up leave them undefined.

.. list-table:: Coefficient entry for a pair
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 33:22
     - C12
     - Repulsion coefficient, unsigned
   * - 21:10
     - C6
     - Dispersion coefficient, unsigned
   * - 9:0
     - Cc
     - Coulomb scale f·\|qi·qj\|/εr, unsigned

.. list-table:: Coefficient entry for a restraint
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 33:22
     - k
     - Restraint constant, unsigned
   * - 21:0
     - r0sq
     - Square of the rest length, unsigned

The units of every field and the bank and address of each type pair are in
the plan, sections Arithmetic and Coefficient address.


Force tile
==========

Ports
-----

Every tile port is synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 16 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top.
       One edge with ``rst_n`` at 0 resets the tile.
   * - ``scan_en``
     - in
     - 1
     - Scan shift
   * - ``scan_in``
     - in
     - ``TILE_SCAN_CHAINS``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``TILE_SCAN_CHAINS``
     - Scan chain outputs, 0 in the RTL
   * - ``box_x``, ``box_y``, ``box_z``
     - in
     - 20 each
     - Box lengths in u. Static while the tile holds records.
   * - ``in_valid``
     - in
     - 1
     - A record is presented in this cycle
   * - ``in_record``
     - in
     - 128
     - Lane record. Bits 53:48, 108:103 and 127 are not used by the tile,
       and the top ties them to 0.
   * - ``in_coeff``
     - in
     - 34
     - Coefficient entry of the record, don't care for a flush
   * - ``in_ready``
     - out
     - 1
     - Pipeline enable, registered. 0 in every cycle that follows an edge
       with ``rst_n`` at 0, otherwise ``out_ready`` of the cycle before.
   * - ``out_valid``
     - out
     - 1
     - Output register holds a record. 0 during reset.
   * - ``out_owner``
     - out
     - 10
     - Owner index
   * - ``out_force_x``, ``out_force_y``, ``out_force_z``
     - out
     - 32 each
     - Force, two's complement, LSB 2^-8 kJ mol^-1 nm^-1
   * - ``out_count``
     - out
     - 10
     - Contributions: 1 for a pair or restraint, the slot's count for a
       flush
   * - ``out_ready``
     - in
     - 1
     - Registered in the scatter. The output record moves in a cycle in
       which ``out_valid`` and ``out_ready`` are both 1. While
       ``out_ready`` is 0, the output holds.
   * - ``idle``
     - out
     - 1
     - No record in the skid queue, the pipeline, the output skid register or
       the output register. Slots may hold sums. 1 during reset.

Only pair and flush records reach a tile.
``in_valid`` may be 1 in cycle n only if ``in_ready`` was 1 in cycle n - 2,
and the tile takes every record presented under that rule.
A record taken into T1 with nothing stopping the tile reaches the output
register 17 cycles later.
A record is never lost or duplicated.
``idle`` is formed from the tile's registers only, so it is still 1 in the
cycle in which a record arrives on ``in_valid`` and falls one cycle later.
The top therefore counts the records on their way to a tile as in flight
itself.

Records in the tile
-------------------

The tile computes F, the force on bead i, as the plan's section Arithmetic
specifies, and handles the record as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record
     - Effect
   * - Pair inside the cutoff, or any restraint
     - Slot ``slot`` adds F to its three sums (32 bits each, wrapping) and 1
       to its count (10 bits, wrapping). The tile sends
       ``{owner, -F, 1}``, with -F sign-extended to 32 bits.
   * - Pair beyond the cutoff
     - Nothing. No slot change and no output.
   * - Flush of a slot whose count is not 0
     - The tile sends ``{owner, slot sums, slot count}`` and clears the slot.
   * - Flush of a slot whose count is 0
     - The slot is cleared and nothing is sent.

Records leave the tile in the order in which they entered it.
A flush therefore follows every earlier pair of its lane, and its sums
include them.
A pair after the flush starts a new sum in that slot.
The workload gives a slot fewer than 1,024 contributions between flushes.
A reset clears every slot.


Scatter and owner banks
=======================

The scatter moves each tile output record to the owner bank named by the low
three bits of its owner index, and the bank adds it to row ``owner[9:3]``.
The owner-bank word holds fx, fy, fz and the count, each 32 bits and wrapping
modulo 2^32.

After every core reset the engine writes zeros to every row of every owner
bank before it returns the first credits, because the macros have no reset.
``STATUS.clearing`` is 1 during the clear.


Drain and export
================

The drain starts when every lane has consumed its end-of-step record and
everything after dispatch is empty: the issue register, the bank read stage,
the tiles, the scatter's entry and buffer, its two registers of the banks'
choices, and the owner-bank pipelines.
It sends the words of home index 0 to 1023 in order, index i coming from
bank i mod 8, row i / 8, and writes zero to each row as it reads it.
The drain runs whether ``CONTROL.run`` is 1 or 0.
It ends one cycle after the word of index 1023 has moved on the export port.
Every lane's end of step is cleared as it ends, and dispatch takes records
from the lane queues again from the third cycle after the word moved.

.. list-table:: Export word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:0
     - fx, sum of the forces on the bead, two's complement
   * - 63:32
     - fy
   * - 95:64
     - fz
   * - 127:96
     - count of the contributions that reached the bead

``export_valid`` stays 1 and ``export_data`` stays unchanged until the word
has moved.
The force LSB is that of the tile output.


Register ring
=============

Words and transactions
----------------------

The ring carries 32-bit words, each with ``ring_in_valid`` at 1.
A transaction is a header word followed by a data word.
The master sends the data word in the ring cycle after its header.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 31
     - header mark
     - 1
   * - 30:29
     - op
     - 00 write, 01 read, 10 and 11 reserved
   * - 28:24
     - hop
     - Nodes still to pass before the addressed one
   * - 23:22
     - status
     - 00 when the master sends it
   * - 21:16
     -
     - Reserved, passed unchanged
   * - 15:0
     - address
     - Register address

The node passes every word from ``ring_in`` to ``ring_out`` exactly six
``ring_clk`` cycles later.
A word with bit 31 at 0 where a header is expected passes unchanged and
starts nothing.
A header whose hop is not 0 leaves with hop - 1 and is not acted on, and
neither is its data word.
A header whose hop is 0 is acted on.
It leaves with hop 31, so that later nodes ignore it, and with one of the
status codes below.
For a read that is done, its data word leaves replaced by the register's
value.
In every other case the data word leaves unchanged.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - When
   * - 01
     - done
     - The access was performed. A reserved op, a write to a read-only
       register and an access to an unknown address are also done, and
       have no effect. A read of an unknown address returns 0.
   * - 10
     - refused
     - The core domain is in reset, or a write to a box length or a
       coefficient entry found ``STATUS.idle`` at 0. Nothing was changed.
   * - 11
     - no response
     - Another transaction of this node was still open, or the core did not
       answer before the header left the node.

The node serves one transaction at a time.
Headers addressed to it must be at least 8 ``ring_clk`` cycles apart,
counted from the previous header addressed to it whatever that header's
status.
A header that comes sooner, or while the previous transaction is still open,
leaves with status 11 and is not performed.
Status 10 for a core domain in reset takes precedence over status 11.
A transaction whose data word comes later than the cycle after its header
can leave with status 11, and its write may or may not have been performed.

Crossing to the core clock
--------------------------

The node hands each request to the core domain through a four-phase
handshake of single-bit signals, each through a two-flop ``pfe_sync``.
Address and data are held steady from before the request until the
acknowledge returns.
The node takes no word and drops its request from the moment
``ring_rst_n`` falls, and the core domain performs nothing while it is in
reset.
The node learns that the core domain is in reset from a synchronized
core-ready flag and then refuses every header.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x0000
     - ``CONTROL``
     - rw
     - 0
     - Bit 0 ``run``. Dispatch takes records into its head places and acts
       on them only while ``run`` is 1, from the cycle after the write. A
       write is always performed.
   * - 0x0001
     - ``STATUS``
     - ro
     - 0x2 after reset
     - Bit 0 ``idle``, bit 1 ``clearing``, bit 2 ``draining``, bit 3
       ``step_active`` (some lane has consumed its end of step)
   * - 0x0002
     - ``SLOTS``
     - ro
     - ``SLOTS``
     - Number of resident slots per tile
   * - 0x0003
     - ``ID``
     - ro
     - 0x51E00001
     - Engine identifier
   * - 0x0004 to 0x0006
     - ``BOX_X``, ``BOX_Y``, ``BOX_Z``
     - rw
     - 0
     - Bits 19:0, box length in u. A write is refused unless
       ``STATUS.idle`` is 1.
   * - 0x0008
     - ``COEFF_HIGH``
     - rw
     - 0
     - Bits 1:0, entry bits 33:32 for the following coefficient writes
   * - 0x0010
     - ``PAIRS``
     - ro, clear
     - 0
     - Pair records dispatched
   * - 0x0011
     - ``FLUSHES``
     - ro, clear
     - 0
     - Flush records dispatched
   * - 0x0012
     - ``DROPPED``
     - ro, clear
     - 0
     - Records dropped at dispatch
   * - 0x0013
     - ``CONFLICTS``
     - ro, clear
     - 0
     - Lane-cycles lost to a coefficient bank conflict
   * - 0x0014
     - ``SCATTER_STALLS``
     - ro, clear
     - 0
     - Cycles in which some tile output was held by ``out_ready`` at 0,
       counted one cycle later
   * - 0x0015
     - ``CYCLES``
     - ro, clear
     - 0
     - Core cycles with ``run`` at 1
   * - 0x1000 to 0x1FFF
     - coefficient entries
     - wo
     -
     - Address bits 11:8 select the bank and bits 7:0 the entry. The entry
       becomes ``{COEFF_HIGH[1:0], data}``. A write is refused unless
       ``STATUS.idle`` is 1. A read returns 0.

Unused bits read as 0 and are ignored on a write.
The counters are 32 bits wide and wrap.
A write of any value to a counter clears it.

``STATUS.idle`` is 1 when ``run`` is 0, nothing is in flight after the head
places (issue register, bank read stage, tiles, scatter, owner-bank
pipelines), the owner clear and the drain are not running, and not every lane
has consumed its end of step.
The lane queues and head places may still hold records while ``idle`` is 1,
so a stopped lane can hold eight records.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lanes whose entries are the same bank and address, in one cycle
     - One read serves all of them in the same cycle. No conflict is
       counted.
   * - Lanes whose entries differ but lie in one bank, in one cycle
     - The bank grants the first requesting lane at or after its pointer,
       in lane order and wrapping, and the pointer moves to the lane after
       the winner. A bank that no lane requests keeps its pointer. After a
       core reset every bank's pointer is at lane 0. Lanes
       that want the winner's entry are served with it.
       Every other requesting lane keeps its head, waits and, if its tile's
       ``in_ready`` is 1, adds 1 to ``CONFLICTS`` for each cycle lost.
   * - A pair whose tile has ``in_ready`` at 0
     - It still takes part in its bank's choice but is not issued. If it is
       chosen, the pointer moves past it, and lanes that want another entry
       of that bank wait for the next cycle. It is not counted as a
       conflict.
   * - Several tiles' records for one owner bank, in one cycle
     - The bank takes one by round robin over the tiles, with the pointer
       moving past the winner. The others wait in their scatter buffers.
       Records of one tile for one bank arrive in order. Records for
       different banks may pass each other.
   * - One owner row in consecutive cycles, or every other cycle
     - Each update adds to the sum that includes every earlier update. The
       sum stage forwards from the two older updates still in flight, and
       the newest match wins.
   * - Updates of one owner row in any order
     - The exported word is the same, because every sum wraps modulo 2^32.
   * - A flush and earlier pairs of its lane
     - The flush's sums include every earlier pair of the lane, because
       they pass through the same tile in order.
   * - Table or box write while ``STATUS.idle`` is 0
     - Refused at once with status 10 and never held. It therefore never
       meets a dispatch read and never delays a following write to
       ``CONTROL``.
   * - Stop (``run`` set to 0) with records in flight
     - Dispatch issues nothing more. Records already issued finish, and
       ``idle`` rises when they have left the owner-bank pipelines. Queued
       records and the records in the head places stay in the lanes.
   * - Drain and the lanes
     - Lanes keep their queued records until the drain ends, whatever
       ``run`` is.
   * - Counter clear and an event of the same cycle
     - The clear wins, and at most one cycle of events is not counted.
   * - Two headers for the node less than 8 ``ring_clk`` cycles apart
     - The second leaves with status 11 and is not performed.
   * - A credit owed and a record leaving the queue in one cycle
     - Both credits are given, one per cycle, in consecutive cycles.

The counters are exact when you read them with ``STATUS.idle`` at 1.
While records move, a read returns a value from within a few core cycles of
the read.


Resets
======

A reset ends at the fourth rising edge of its clock after its pin rises.
The minimum lengths are in the plan, section Resets.
No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Lane queues, dispatch, gather read stage, tiles with their slots,
       scatter, owner-bank pipelines, drain, export, counters, ``CONTROL``,
       box lengths and ``COEFF_HIGH`` return to their reset values, and
       every record in them is lost. A word offered on the export port is
       withdrawn. The coefficient banks keep their contents. The owner
       banks are cleared by the clear that follows the reset, and then the
       lanes get their first credits. The neighbour-list unit must
       drop the credits it held. The ring node refuses every header with
       status 10 while the core domain is in reset, and for up to 4
       ``ring_clk`` cycles after ``core_rst_n`` rises. A transaction in
       flight when the core reset starts can be performed once more after
       the reset, so a counter clear or a register write can take effect
       again. It leaves with the status of its last attempt or with 11.
       A table write met by a core reset can leave with 10 although it was
       written before the reset. A header that the node takes within 3
       ``ring_clk`` cycles after ``core_rst_n`` falls is treated like a
       transaction in flight when the reset starts.
   * - ``ring_rst_n`` alone
     - Only the ring node is reset. ``ring_out_valid`` is low, and the words
       inside the node are lost. The node forgets its open transaction. A
       request that it had already handed to the core domain is performed
       at most once. The core domain keeps its registers and its traffic.
   * - Both together
     - Each domain as above. After both have ended, the first ring access
       may be refused with status 10 until the node sees the core domain
       out of reset, which is at most 4 ``ring_clk`` cycles after
       ``core_rst_n`` rises. Repeat a refused access. The top bench run
       reset_min repeats its first access and allows at most 3 refusals.

After a ring reset the first word that the node takes is the one at the
fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises.
After a core reset ``STATUS`` reads ``clearing`` until the clear ends and
``idle`` after it, because ``run`` is 0.

Power-up and scan shift leave the coefficient banks undefined, so you must
load them after either, as the Quena-PFE integration notes describe.
