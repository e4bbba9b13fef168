The top's detailed route on run 036
===================================

What ran
--------

The flow's detailed route of run 036's global-route database
(``make do-5_2_route``, stock 64 iterations, 8 threads, commit 6755f37's
flow), then the fill, final report and GDS stages of the flow
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish``, ``do-gds``).

Results
-------

The detailed route converged::

    iteration     0       1      2      3     4 to 48   49 to 56   57 to 63
    violations    48,466  8,691  5,991  206   14 to 3   2          1
    run 035       67,056  20,982 19,492 6,109 4,649 ... 1,946 after iteration 12, stopped

Iterations 0 to 3 took 31, 33, 16 and 8 minutes, the rest under a minute
each; 1 h 44 min in all, 28 GB at its peak. Wirelength 1,916,130 um,
1,506,690 vias. The one violation left is an M6 short at tile 2's pin
``scan_out[2]`` (net ``net2579``, from ``wire51772``, a BUFx6f), at x
239.98 um, y 214.34 um: the same kind as run 032's one short at tile 7.
The picture is ``runs/quena_pfe_routed_037.png``.

The two spots beside owner bank 1's register files, where run 035's
violations gathered, routed without a violation.

The flow's final report on the extracted route (both corners): setup
-158.1 ps and -17.04 ns with 424 failing endpoints, hold -169.0 ps and
-516.5 ns with 7,469 failing endpoints, 1,220 pins over the slew limit.

Sign-off, in part
-----------------

``signoff run signoff/quena_pfe.toml --only lock,placement,macros,grid,
routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,crossings,structure -j 8`` on this database (DRC, LVS, power,
drop, equivalence and the function checks left out for time):

::

    PASS  lock, placement, structure, crossings, parasitics, macros, corners,
          exceptions, constrained, sdc
    N/A   antenna (the kit has no antenna rules)
    FAIL  grid: 10046 supply pins are on no net of their kind
    OPEN  electrical: 1 of 13 items; slew 1,220 pins over at SS (worst
          0.697 ns at u_gather/wire50889/A against 0.32), 289 at TT, 146 at FF;
          capacitance 1 pin at SS (u_dispatch/_11638_/Y, 23.65 fF against 23.04)
    OPEN  slack: 40 of 48 items; setup func SS -158.1 ps (425 of 45,437
          endpoints), hold func SS -169.0 ps (1,935), TT -160.6 ps (5,475),
          FF -153.0 ps (7,307), the same in shift; lane_credit[7] output
          setup -8.2 ps
    OPEN  routing: 5 of 6 items; the one M6 short at tile 2 (the router's own)
    OPEN  clocks: 13 of 16 items; port skew 121.4 ps at SS against 46.9
          (u_dispatch/g_issue[2].record[31] at 801.7 ps, mean 680.3 ps; 719 of
          6,623 port registers over), 110.6 ps at TT, 102.7 ps at FF

The run ended ``SIGNOFF FAIL quena_pfe (not signed off): 10 passed;
failed: grid; open: routing, slack, clocks, electrical`` after 63 minutes.

The grid's 10,046 pins all lie on clock buffers that the tree stage marks
do-not-touch, which ``global_connect`` skips: on this database
``global_connect`` alone left all 10,046, and with the flag cleared it
connected all of them. Run 034's tree stage had 9,328 such pins, so the
fault predates run 036. The tree stage now connects the supplies before it
marks the buffers (commit 8a49d2f); on run 036's tree-stage database with
the flags cleared the procedure leaves none. No stage has been run again
with it, and this database was not mended.

Not done
--------

No ECO: the short at tile 2 and the hold that the global-route stage left
unrepaired (run 036: 7,098 failing endpoints at -137.2 ps) stand in this
database. On a fresh global route of run 036's database with the project's
constraints read on it (4 threads), 10,062 endpoints fail hold at the fast
corner (worst -120.9 ps) and 1,912 at the slow one, and 295 fail setup
(worst -148.5 ps), by class of endpoint (``report_checks -format summary``,
one path an endpoint; a dash where the class is not among a check's twelve
largest):

::

    class (endpoint <- start)          hold fast        hold slow        setup slow
    lane entry D <- lane port          6,084  -73.8     1,236  -79.3       6  -3.4
    lane entry SE <- scan_en           1,654  -41.2       373  -18.0        -
    dispatch SE <- scan_en               695  -43.8       135  -17.6        -
    lane queue SE <- scan_en             415  -79.5         9  -56.3        -
    dispatch D <- register               228  -30.4         -              93  -148.5
    scan SI <- register                  129 -120.9        39 -108.1        -
    scatter D <- register                 82  -23.8         -              61  -84.9
    lane queue D <- lane port             54  -51.9        21  -29.5      23  -73.5

The rest of the top's sign-off (DRC, LVS, power, drop, equivalence,
gate-level simulation) was not run on this database.
