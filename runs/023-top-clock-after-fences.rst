The top's clock tree on the fenced floorplan
============================================

What ran
--------

The tree stage was run again on the placed database of run 022's
``fence_t5`` (the fenced floorplan, unchanged), in a build folder of its
own, with the Makefile's orfs call for quena_pfe, step 4_1_cts::

    the Makefile's orfs call for quena_pfe with NUM_CORES=4,
    TILE_RESULTS=tileflow_b/results/asap7/pfe_tile/base, step 4_1_cts

* ``clock_t1``: the tree stage at commit 16c66f9, with its repair.
  Placement was not run again.
* ``clock_t2``: as ``clock_t1``, with the wire of a chain to a net beyond
  40 um counted at 0.7 ps/um (platform) and 0.45 ps/um (M5). Not kept.
* ``clock_probe``: the same step without the repair after the tree, five
  times, while the hooks were written.

``scripts/reports/clock_groups.py`` read the tree-stage databases of
``fence_t5`` and ``clock_t1`` at the slow and typical corners on the
placement estimate. Its default estimate puts clock wires on the platform's
51 ohm/um, while the flow balances on M5's 19 ohm/um, so ``clock_t1`` was
also read with ``--clock-layer M5``.

Why the groups came late
------------------------

On ``fence_t5`` the report read 633 registers beyond 46.9 ps of the mean
at the slow corner, 55 of them port registers, and 127.0 ps of clock slew::

    all registers                 17319    628.3    738.7    871.5    243.2    132.8    633    127.0      2
    gated in u_dispatch            1666    628.3    721.7    871.5    243.2    132.8    263     53.0      0
    gated in u_gather               928    635.9    719.7    860.3    224.4    121.6    142     33.4      0
    port register g_lane[0].u_lane_queue/write_pointer[0]$_SDFFE_PN1P_/CLK at 829.9 ps (+91.2)
    slew 127.0 ps at g_lane[7].u_lane_queue/lane_credit$_SDFF_PN0_/CLK (port)
    slew 109.7 ps at u_export/held_valid[0]$_SDFF_PN0_/CLK (port)

The dispatch's and the gather's registers lie along the band, near the
coefficient banks that they address, while each enable has one clock
gate. Twenty-six gates had registers over more than 60 um, and
``u_dispatch/g_issue[3]``'s 122 registers lay from x = 68 to 382 um. The
branch builder put the branch's first buffer at the registers' centre of
gravity, 120 um from the gate, which drove it from its ``ICGx1`` with
329 ps of slew, and its cuts at the median left a leaf 235 um from its
parent buffer. The balance can move a gate only as a whole, and the
registers behind that leaf came 133 ps after the mean.

The lane queues' credits, counts and write pointers, and the export's
valid registers, are ungated and sit at the die edges, where the tree
builder's tree of the 1,031 ungated registers reached them from level-4
buffers: the leaf of ``g_lane[0]``'s write pointer and count hung 91 um
below its buffer, and ``g_lane[7]``'s credit register and the export's
``held_valid[0]`` sat directly on such nets, 75 and 114 um from their
drivers. The balance moved the ungated tree only
as a whole, so the spread inside it (664.5 to 830.0 ps) stayed.

The balance measured with M5's resistance alone and read every register
within 90 ps of the mean, while the long wires above weigh 2.7 times as
much with the platform's. The placed database already held four gate
copies made by the resizer (``clone_1_u_dispatch/g_head[7]`` and others).

Fix
---

``flow/common/clock_branches.tcl`` now does the following after the tree:

* It cuts a gate's registers into parts of at most 60 um
  (``CLOCK_GATE_SPAN``) at the widest gap or the middle, gives every part
  but the nearest a copy of the gate on the same enable and scan enable, and
  puts each gate at its part's centre, where its branch starts (36 copies).
* It gives the ungated registers that the tree builder left among its
  buffers a leaf buffer for each 20 um part (38 leaves), and balances every
  ungated leaf, not only the ungated tree as a whole.
* It joins a group to a net up to 120 um away through a buffer at least
  every 40 um, spread along the way, where no net within 40 um is early
  enough. Without that, an export gate was moved to a net 118 ps late.
* It takes each arrival with both clock-wire estimates and picks the net
  that leaves the group nearest the mean in the worse of the two, in two
  passes.

The flow's log of ``clock_t1``::

    Clock branches: 135 clock gates rebuilt with 36 copies and 2945 buffers in place of 2587
    Clock balance: 126 leaves of ungated registers, 38 of them new
    Clock balance: 359 groups moved, 141 idle buffers removed, 464 buffers added
    Clock balance: platform estimate, mean 790 ps, farthest register 71 ps from it
    Clock balance: M5 estimate, mean 662 ps, farthest register 46 ps from it
    [INFO RSZ-0032] Inserted 8501 hold buffers.

Results
-------

Slow corner, placement estimate with the platform's clock wires (the
report's default), latency in ps, off = farthest register from the mean of
all 17,319 registers:

=============================== ===================== =====================
group                           before (``fence_t5``) after (``clock_t1``)
=============================== ===================== =====================
all registers, mean             738.7                 735.3
all registers, off              132.8                 60.7
registers beyond 46.9 ps        633                   4
port registers beyond 46.9 ps   55                    2
worst port register             +91.2 (``g_lane[0]``  +60.5 (core reset
                                write pointer)        synchronizer)
port register, worst other      as above              +33.2 (``g_lane[0]``
                                                      write pointer)
ungated registers               664.5 to 830.0        712.7 to 796.0
gated in ``u_dispatch``         628.3 to 871.5        705.0 to 756.5
gated in ``u_gather``           635.9 to 860.3        709.6 to 757.2
gated in ``u_scatter``          699.9 to 786.9        727.2 to 757.5
gated in ``u_export``           738.2 to 762.6        722.7 to 772.4
coefficient-bank SRAM pins      718.5 to 804.7        718.2 to 757.7
owner-bank SRAM pins            703.2 to 743.8        727.8 to 775.1
tiles, with their own 275 ps    687.1 to 747.2        703.6 to 792.3
=============================== ===================== =====================

At the typical corner the farthest register lies 57.7 ps from the mean
(before 123.0), 4 registers beyond 46.9 ps (before 516), and no clock pin
exceeds 60 ps of slew (29.1 ps, before 126.0 ps on 2 pins). With clock wires on M5, as the flow balances,
every register lies within 42.9 ps of the mean at the slow corner.

============================================ ================== ==================
tree stage                                   ``fence_t5``       ``clock_t1``
============================================ ================== ==================
clock-pin slew, slow / typical               127.0 / 126.0 ps   39.3 / 29.1 ps
hold buffers (``RSZ-0032``)                  5,830              8,501
worst setup / hold after the stage's repair  -359.0 / -83.4 ps  -320.4 / -37.7 ps
============================================ ================== ==================

``fence_t3`` inserted 10,023 hold buffers at the same stage. A gate's clock
pin now comes 57 to 131 ps ahead of its registers' mean (before, up to
327 ps), and no gate output exceeds 47.6 ps of slew (before, 328.9 ps).

Open
----

* The four flops of the core reset synchronizer stand 60.7 ps after the
  mean (57.7 ps at typical), two of them port registers of ``core_rst_n``.
  Their leaves hang on a net 77 um away through one buffer, which the
  balance counted at 25 ps and which takes about 77 ps with the platform's
  wires. One tile's registers lie 57 ps after the mean: the tiles are still
  hung on M5's estimate alone.
* ``clock_t2``, which counted the chains' wire, hung the synchronizer's
  leaves 113 um away through three buffers, then in the second pass one on
  the other, and left it at +65.4 ps, with 53 registers beyond 46.9 ps
  (the gather's ``g_lane[6]`` 54 ps early). Its repair inserted only
  3,142 hold buffers, so the hold-buffer count moves by thousands between
  trees that differ by tens of picoseconds, and ``clock_t1``'s 8,501 are
  2,671 more than ``fence_t5``'s.
* Worst setup after the stage remains -320.4 ps, at a dispatch gate's
  enable.

Not checked
-----------

Global and detailed routing were not run on ``clock_t1``, so the tree's
routed arrival and slew and sign-off's port skew are not known. The gate
copies were not run through sign-off's equivalence or scan checks.

Global route of the new tree
----------------------------

``clock_t1``'s tree stage was then routed globally with this commit's
hooks, without the stage's repair, as run 022 routed ``fence_t5``
(build ``main_t1``)::

    GRT-0096 total overflow 16,229 (M3 5,527, M5 3,454, M6 2,583, M4 2,061, M7 1,521, M2 1,083)

against 15,192 on ``fence_t5``'s own tree, with 8,501 hold buffers against
5,830. The stage's report reads a worst setup of -1,236.4 ps on the
global-route estimate (total -1,099.9 ns), whose path was not read; on the
placement estimate of the same database the worst is -355.4 ps (total
-623.7 ns), at a copy of ``u_dispatch/g_issue[3]``'s gate enable, an owner
bank's sum and tile 4's ``in_coeff``, against -461.5 ps on ``fence_t5``.
