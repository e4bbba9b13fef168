Register ring under resets and the top laid out again
======================================================

What ran
--------

The register ring's crossing was mended in the RTL (commit ca643d9): the
ring node takes no word and drops its request from the fall of
``ring_rst_n``, the request's fields have no reset, and the register block
performs nothing from the fall of ``core_rst_n`` until 24 core cycles after
its reset ends. Since the top's RTL changed, both levels were built again
from a clean build folder with the Makefile's rules on 8 threads, at commit
d8ef414: ``make tile-abstract`` (about 60 minutes), the tile's full sign-off
run (``signoff run signoff/pfe_tile.toml``, 4 threads, 17 minutes), and
``make top-final``, which ran synthesis, floorplan, placement and the clock
tree stage and then stopped in the global-route stage. Commit ef74c09 changes
only the channel check, the plan, the README and the pending list, and
commit 38428c6 only the four-state check.

Results
-------

The tile gave the same sign-off figures as run 021::

    SIGNOFF OPEN pfe_tile (not signed off): 27 passed; open: rtl
    setup_slack_ns=0.037454 hold_slack_ns=0.006018 power_mw=36.51

The top passed the floorplan check on its placed database (worst band cut
64% at x = 289.1 um). The tree stage's repair, on placement estimates::

    repair_timing -setup: WNS -236.691 -> -48.980 ps, StTNS -27.96 -> -12.56 ns, 634 endpoints
    repair_timing -hold:  -60.453 ps, -64.1 ns, 795 hold buffers (RSZ-0064, unable to repair all)

The global-route stage routed the top with 504 overflowed edges (M4 260,
M2 122, M6 93), against 671 in run 032's ``H``. It read the constraints
again on the route and then crashed as its setup repair started::

    repair_timing -setup_margin 15 -hold_margin 15 -repair_tns 100 -max_iterations 200 -setup -verbose
    Signal 11 received
     2# sta::dbNetwork::vertexId(sta::Pin const*) const
     4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The stack lies in the arrival search of the input delays that name a
reference pin, the port budgets' registers nearest the mean clock arrival.
A cell swap of the ring clock's reference register on the tree stage's
database, followed by a timing update, did not crash, so the cause is not
known. Run 032's ``H`` ran the same stage on run 030's database without a
crash.

The tree stage's final report reads -832.5 ps on a path from
``u_registers/response_data[1]`` to ``u_ring_node/replace_data[1]`` with the
crossing bound not applied, while the stage's written constraints carry the
bound on that register and a fresh timing of the same database with them
gives +722.7 ps on that path. The report's figure is therefore not taken as
the top's timing.

The placed top after the tree is in ``runs/quena_pfe_cts_033.png``.

Not done
--------

No detailed route, no ECO, no sign-off run of the top and no flat timing.
The global-route stage was not run again.
