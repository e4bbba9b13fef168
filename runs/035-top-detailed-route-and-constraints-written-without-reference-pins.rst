The top's detailed route on run 034, and every written SDC without reference pins
==================================================================================

What ran
--------

All on run 034's global-route database of the top (the RTL of run 033,
commit 9a15821's flow with 4_cts.sdc written without reference pins):

* ``drt``: the flow's detailed route of ``5_1_grt.odb`` (stock iterations,
  8 threads, ``make do-5_2_route``).
* ``hgrt``: a session that loads ``5_1_grt.odb`` with the stage's own
  ``5_1_grt.sdc``, sources the global-route hook, routes again
  (``global_route`` with the flow's arguments and ``-resistance_aware``,
  4 threads), reads the project's constraints again and times both corners
  on the route's parasitics.
* ``hgrt2``: the same session after ``5_1_grt.sdc`` was written again
  without its reference pins by ``flow/common/strip_reference.tcl`` (3,004
  taken out, the rest of the file unchanged).

Constraints written with reference pins
---------------------------------------

``hgrt`` routed (485 overflowed edges) and then stopped in its first
timing, with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``
thrown from ``sta::ArrivalVisitor::enqueueRefPinInputDelays``, the procedure
in which run 033's global-route stage crashed. ``hgrt2``, on the stripped
file and otherwise the same, ran through. A session that loads an SDC whose
input delays name reference pins, as the stages write them, therefore stops
in its first arrival search after the route; run 034 had only avoided it for
the tree stage's file. Whether the written pin names or the second read of
the constraints is the trigger was not separated. The global-route stage now
writes ``5_1_grt.sdc`` without reference pins, as the tree stage writes
``4_cts.sdc`` (one wrapper, ``strip_reference_on_write``, serves both), and
the final report, which loads that file through ``6_1_fill.sdc``, reads the
project's constraints again before it times anything. The detailed route
loads the file and times nothing. Commit 5a9ab47; CI passed 12 of 12 steps
on a clean clone of it with an empty HOME (1,622 s, beside ``drt``).

Timing on the route of ``hgrt2``
--------------------------------

The fresh route of ``5_1_grt.odb`` overflows 491 edges. With the project's
constraints read on its parasitics: setup -221.7 ps and -14.33 ns at the
slow corner, hold -176.2 ps and -153.2 ns (8,246 endpoints failing hold at
the fast corner, 1,807 at the slow one, 571 failing setup). By class of
endpoint (``report_checks -format summary``, one path an endpoint)::

    class (endpoint <- start)          hold fast        hold slow        setup slow
    lane entry D <- lane port          5,895  -71.1     1,598  -69.5     242  -37.5
    lane entry SE <- scan_en             646  -14.9         -                -
    dispatch D <- register               359  -86.8        58  -49.6      91  -221.7
    dispatch SE <- scan_en               279  -56.3         -                -
    lane queue SE <- scan_en             159  -49.0         3   -1.6         -
    scan SI <- register                  115 -146.5        53 -176.2         -
    lane queue D <- register              78  -46.3        47  -33.8       2  -14.7
    lane queue D <- lane port             47  -88.4        36  -77.9      37  -61.3
    scatter D <- register                 43  -34.1         -             35  -86.3
    export D <- register                   -                -             40  -181.3

The lane entries fail hold at both corners by about 70 ps and setup by up
to 37.5 ps at the slow corner, so the window that the ports' budgets leave
(65% of the period outside, none at hold) is missed at both ends. Which
entries fail which check, and the entries' clock against the port
registers' mean (sign-off's clocks check holds port registers within
46.9 ps of it), were not read here.

The detailed route (``drt``)
----------------------------

::

    iteration     0       1       2       3      4      5      6
    violations    67,056  20,982  19,492  6,109  4,649  3,796  3,478
    run 032's H   56,143  12,778  11,068  974    199    35     17

    iteration     7       8       9       10     11     12
    violations    3,239   3,074   2,735   2,452  2,037  1,946

Iterations 0 to 3 took 33, 40, 28 and 18 minutes, iterations 4 to 12 from
4.5 to 8 minutes each, and iteration 13 had run 22 minutes at 90% when the
route was stopped (3 h 47 min in all), since it could not end within this
session; it wrote no database. In the router's report after iteration 5,
3,146 of the 3,796 violations (M2 990, M3 827, M4 799 and M5 203 in their
50 um square; Lef58EolKeepOut, shorts and spacing), and after iteration 10,
2,207 of 2,452, lie in two spots on either side of owner bank 1's register file
``g_owner[1].u_owner_bank/u_ram_xy`` (x 465.3 to 473.6 um, y 96.8 to
130.4 um, pins on its west edge): x 454 to 466, y 100 to 116 um, and x 484
to 496, y 100 to 126 um. On ``5_1_grt.odb`` standard cells cover 79% and
80% of those two spots (1,061 and 1,737 cells: owner bank 1's logic, the
scatter, the export and the fan-out trees between them), against the top's
72% overall (``runs/quena_pfe_grt_035.png``: the spots flank the western
register file of the west owner column's second pair from the south, where
the scatter's cells, pink, and the owner banks', purple, meet). The two
spots are what keeps this route from converging; run 032's ``H``, on run
030's RTL and the same floorplan, converged to one violation.

Not done
--------

No top of this RTL has been routed to a sign-off database, and no sign-off
run, ECO or flat timing of the top was made. The two spots beside owner
bank 1's register file and the lane entries' window are the next causes to
mend; neither was changed here.
