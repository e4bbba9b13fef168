The top with the east region's macros counted by global placement
==================================================================

What ran
--------

The top from its floorplan through the global-route stage, on the RTL of
run 033 and the synthesis of run 033, with commit 6755f37's flow (8
threads, ``make do-floorplan do-place``, ``do-cts``, ``do-grt`` of the
flow; the flow checks of global placement and placement and the floorplan
check on the placed top). Trials of global placement alone (4 threads) came
first and are named below.

Cause
-----

The detailed route of run 035 left 2,207 of its 2,452 violations after
iteration 10 in two spots beside owner bank 1's register files, where cells
covered 79% and 80% of the area. Those spots were read stage by stage on
run 034's databases, each spot's cell area against its area:

::

    spot (x, y in um)            global placement   placed   tree   global route
    454-466, 100-116 (192 um2)   72                 134      152    152
    484-496, 100-126 (312 um2)   104                230      249    250

Global placement left them at about a third, and legalization doubled them.
Of the cells that entered the spots at legalization, 207 and 331 had stood
over the register files themselves, 213 and 432 were placement's new
buffers and 28 and 73 came from around. After global placement 8,079 cells stood over macros, 116 to 699 over each
owner-bank register file, at up to about the target density: the
placer's log gave the east region ``Available Free Area 25367.6254`` for a
box of about 25,370 um2 with its 16 register files (about 4,500 um2) in it.
Global placement counts a fenced region's fixed instances as taken only
when they belong to its group, and the floorplan's fence took standard cells
only; legalization then moved the cells off each macro to its nearest edge.

Trials of global placement, each from run 034's ``3_2_place_iop.odb``:

* ``tA``: the placer's target overflow 0.05 in place of 0.1: 8,214 cells
  over macros, and the spots at 133 and 234 um2 after legalization. No
  change.
* ``tB``: target overflow 0.03: the placer diverged (``GPL-0305``).
* ``tC``: hard placement blockages over the 16 register files: the west
  region then stopped at ``Utilization 117.191 % exceeds 100%``
  (``GPL-0301``), since the placer counted the east region's blockages
  against the west region's area.
* ``tD``: the east region cut into 33 boxes around its macros: identical
  to run 034 (the same counts over each macro); the placer keeps to the
  region's outline.
* ``tE``: the 16 register files added to the east region's group: free area
  20,847.8 um2, at most 71 cells over any register file, the spots at 95 and
  186 um2 after legalization.

The fence now adds every macro that lies inside its box to its group
(``flow/quena_pfe/floorplan.tcl``, commit 6755f37). The fences are lifted
after global placement, as before.

Results
-------

Placement (8 threads): 581 cells over macros after global placement (8,079
in run 034), east region free area 20,847.8 um2. Cell cover in 8 um bins
east of x = 440 um (415 bins), and in the two spots:

::

                          bins over 70%   over 60%   over 50%   max    spots
    run 034, placed       37              69         128        0.99   70%, 74%
    run 036, placed       3               25         102        0.72   52%, 64%
    run 034, tree stage   66              118        169        0.99   79%, 80%
    run 036, tree stage   19              93         167        0.89   60%, 70%

The flow checks of global placement and placement and the floorplan check
passed on this placed top.

Tree stage (repair on placement estimates): setup repair of the worst 5%
of 914 failing endpoints, -78.0 to -63.5 ps, 336 left in its margin
(run 033: -49.0 ps). Hold repair found 12,160 endpoints and inserted 12,214
hold buffers, -103.2 ps and -200.7 ns to -54.6 ps and -15.2 ns inside its
15 ps margin (run 033: 15,405 endpoints, 795 buffers, -107.8 ps to
-60.5 ps and -64.1 ns).

Global-route stage: the first route overflowed 433 edges (run 034: 514);
the setup repair on the route's parasitics::

    repair_timing -setup: WNS -281.6 -> -121.4 ps, StTNS -26.9 -> -11.9 ns, 2,109 -> 768 endpoints in its margin
    worst endpoint at its end: u_tile3/in_coeff[8]
    removed 187 buffers, inserted 268, resized 1,279, cloned 10

After the incremental route: 456 overflowed edges (run 034: 699),
wirelength 2,165,603 um. The stage's final metrics: setup -121.4 ps and
-7.53 ns with 222 failing endpoints (run 034: -196.9 ps, -9.92 ns, 237);
hold, which this stage does not repair, -137.2 ps and -134.5 ns with 7,098
failing endpoints (run 034: -172.3 ps, -205.0 ns, 7,357). The picture is
``runs/quena_pfe_grt_036.png``.

CI passed 12 of 12 steps on a clean clone of 6755f37 with an empty HOME
(1,398 s).

Not done
--------

The detailed route of this database, an ECO and the top's sign-off run
are not part of this record. The 19 bins over 70% after the tree were not
located, and the hold of the lane entries was not read class by class on
this route.
