The top's global-route stage with the port budgets read once
============================================================

What ran
--------

The global-route stage of run 033 crashed (signal 11 in
``sta::ArrivalVisitor::enqueueRefPinInputDelays``) in the first timing
update after it had read the project's constraints a second time: it loads
``4_cts.sdc``, whose input delays name the tree stage's reference registers
(``u_dispatch/g_issue[3].record[75]`` and ``u_ring_node/line_data[4][11]``),
and then reads the constraints again on its route, which set every port's
input delay once more with other reference registers
(``g_lane[2].u_lane_queue/g_body[0].record[54]`` and
``u_ring_node/answer_data[10]``). The tree stage, whose loaded
``3_place.sdc`` names no reference pin, reads them again without harm.

A trial on run 033's tree-stage database (4 threads) loaded ``4_cts.sdc``,
read the constraints again with no parasitics, so that other registers
were chosen (``g_lane[0].u_lane_queue/g_body[1].record[120]``), and timed
the slow corner on placement estimates: it did not crash. The crash was
therefore not reproduced outside the stage, and its cause is not proved.

The flow now writes ``4_cts.sdc`` without its reference pins
(``flow/common/strip_reference.tcl``, called from the tree stage's last
hook), so the global-route stage sets the port budgets once with a
reference register, as the tree stage does. The tree stage was not run
again: the same procedure, run on its own, took the 3,004 reference pins out
of run 033's ``4_cts.sdc`` (the rest of the file is unchanged), and the
flow's global-route stage then ran on run 033's tree-stage database
(8 threads, 36.6 minutes, commit 9a15821 with this change).

Results
-------

The stage did not crash and wrote ``5_1_grt.odb``. Its first route
overflowed 514 edges (504 in run 033; the route's resistance-aware choice
reads timing, and at that point the budgets count from the ideal clock
edge). The setup repair, on the route's parasitics::

    repair_timing -setup: WNS -410.5 -> -196.9 ps, StTNS -22.9 -> -13.2 ns, 2,150 -> 925 endpoints in its margin
    worst endpoint throughout: u_registers/counter[112]$_SDFF_PP0_/SI
    removed 78 buffers, inserted 194, resized 909, cloned 5

After the incremental route: 699 overflowed edges, wirelength 2,260,615 um.
The stage's final metrics at the slow corner: setup -196.9 ps, -9.92 ns,
237 failing endpoints; hold (not repaired in this stage) -172.3 ps,
-205.0 ns, 7,357 failing endpoints.

Not done
--------

The worst path (into a scan input of the register block's cycle counter)
was not read, no detailed route, no ECO, no sign-off run and no flat timing
of the top. The tree stage's figures are run 033's.
