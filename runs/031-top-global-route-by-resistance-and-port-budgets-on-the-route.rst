The global route by layer resistance, and port budgets on the route
=====================================================================

What ran
--------

Every trial starts from run 030's ``F2`` tree-stage database (the RTL of
commit 34e1d4d, run 021's tile views, the floorplan of commit bdc1e25). Each
quick global route routes signals on M2 to M7 and clock nets on M4 to M7
with a layer adjustment of 0.25 and ten congestion iterations, as the flow's
stage does, and times the slow corner on its parasitics
(``estimate_parasitics -global_routing``):

* ``refgr``: run 030's route again, timed twice, first with the constraints
  that the tree stage wrote (``4_cts.sdc``) and then with the project's
  constraints read again on the route's parasitics;
* ``ra``: the same with ``global_route -resistance_aware``;
* ``cugr``: the same with ``global_route -use_cugr``;
* ``hf``: ``ra`` at the slow and fast corners, for the hold endpoints.

Trial ``G`` then ran the flow's global-route stage on ``F2`` with both
changes of this record (8 threads).

Port budgets on the route
-------------------------

The port budgets count from the registers' mean clock arrival, through a
reference register that ``at_mean_arrival`` picks when the constraints are
read. The tree stage reads them on placement estimates and writes the chosen
register into ``4_cts.sdc`` (``g_owner[4].u_owner_bank/written_word[92]``),
and the global-route stage read that file. On the route that register's
clock arrives at 756.9 ps, so the lane entries, whose inputs count from it,
failed hold where sign-off, which reads the constraints on the routed
parasitics, would not see them. Read again on the route, the constraints
choose ``u_scatter/sent_record[835]`` (782.6 ps):

=====================================  ==============  ===============
``refgr``, slow corner                 ``4_cts.sdc``   read again
=====================================  ==============  ===============
endpoints failing hold                 5,255           1,763
hold, total negative slack             -110.5 ns       -20.7 ns
setup, worst slack                     -603.2 ps       -603.2 ps
setup, total negative slack            -87.0 ns        -89.4 ns
endpoints failing setup                1,140           1,339
=====================================  ==============  ===============

The global-route stage now reads the project's constraints again after its
first route (``flow/quena_pfe/pre_grt.tcl``), as the tree stage already does
after the tree.

The route's layers
------------------

On ``refgr`` the worst paths lose their time in single wires, not in logic:

* ``u_tile4/out_ready`` (-424.1 ps): the net from ``wire43024`` at
  (445.7, 59.1) to ``wire49871`` at (373.6, 8.6) um spans 122 um and has
  367 um of guides, 164 um on M2 and 84 um on M3; it takes 390.5 ps.
* the dispatch's issue records (-448.0 ps): ``wire48998`` takes 335.8 ps on
  a net with 328 um of guides, 223 um of them on M2 and M3.
* ``u_gather/g_bank[10].write_here`` (-603.2 ps): the launching register's
  clock leaf net ``clknet_5_5__leaf_core_clk_regs`` spans 164 um with 374 um
  of guides, and its strip repeaters' nets take 251.5 and 280.7 ps.

In all, M2 and M3 carry 976,000 um of the route's 2,019,000 um of guides
and M7 90,000 um. ASAP7's M2 has 3.9 times M6's resistance per um and M3
3.1 times, so the route's default layer choice puts the longest nets on the
slowest layers. With ``-resistance_aware`` the router weighs each layer's
resistance on the critical nets:

=======================================  ============  ============  ============
quick global route after the tree        ``refgr``     ``ra``        ``cugr``
=======================================  ============  ============  ============
overflowed edges                         708           662           192,822
wirelength                               2,245,968 um  2,246,454 um  2,588,694 um
setup, worst slack (constraints again)   -603.2 ps     -262.7 ps     -1,372.3 ps
setup, total negative slack              -89.4 ns      -53.9 ns      -635.4 ns
endpoints failing setup                  1,339         1,041         2,887
hold, worst slack (slow corner)          -127.6 ps     -91.8 ps      -817.1 ps
endpoints failing hold (slow corner)     1,763         231           26,791
=======================================  ============  ============  ============

CUGR routed in 48 seconds but overflowed by 192,822 edges with the flow's
settings and was not pursued. The flow's global-route stage now routes with
``-resistance_aware`` (``ENABLE_RESISTANCE_AWARE = 1``).

The global-route stage on ``F2`` (``G``)
----------------------------------------

===========================================  ========================  ==========================
global-route stage                           run 030 (``F2``)          ``G``
===========================================  ========================  ==========================
first route, overflowed edges                702                       658
setup repair, start                          -593.7 ps, 1,271          -254.3 ps, 1,232
setup repair, end                            -327.7 ps, 352            -74.4 ps, 222
setup repair, held at                        ``u_tile4/out_ready``     ``u_tile7/in_coeff[20]``
hold repair, start (15 ps margin)            10,911, -118.7 ps         8,550, -96.4 ps
hold repair, when stopped                    -89.5 ps, -299.7 ns       -64.9 ps, -47.9 ns
===========================================  ========================  ==========================

The endpoint counts include the 15 ps margin of each repair. ``G``'s hold
repair took its total from -78.1 ns to -47.9 ns in about an hour and 7,240
iterations, with no change after iteration 6,550, and was stopped. The setup
repair ended its iterations with 222 endpoints inside the margin and a
total of -2.6 ns at the endpoints.

On ``hf``, 8,502 endpoints stand within 15 ps of failing hold at the fast
corner (6,631 fail) and 1,463 at the slow one (154 fail). 6,219 of the fast
ones are lane entries (``g_lane[k].u_lane_queue/g_entry[e].entry[b]``,
worst -30.6 ps), whose inputs from ``lane_data`` count from the mean clock
with a minimum delay of 0; then the scatter's sent records (445), the
coefficient SRAMs' inputs (336) and the dispatch's issue records (329,
worst -92.4 ps). The lane entries fail because their clock comes late, not because their
inputs are fast: at the fast corner ``g_lane[4].u_lane_queue/g_entry[1]``'s
clock arrives at 496.3 ps through the lane's clock gate and three branch
buffers, and the reference register (``u_dispatch/g_issue[2].record[56]``,
picked on this route) at 420.4 ps, so a lane input must take 88 ps to meet
hold where it takes 58 ps through two hold buffers of the tree stage. The
lane entries are port registers, which sign-off's clock check holds within
46.9 ps of the mean, so the tree's balance does not survive the route
there. In the gather, ``g_pair[7].u_select/u_mask/g_lane[3].take_low``
captures at 542.5 ps from a register clocked at 394.1 ps on a scan path
(-88.3 ps); the stage's repair held at that endpoint, at -64.9 ps, from its
tenth iteration on.

Not done
--------

The global-route stage's hold repair was stopped unconverged, so no top of
this commit reached detailed routing. Nothing was signed off. The tile was
not touched.
