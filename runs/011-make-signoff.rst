Make signoff from a clean checkout, both levels to GDS
======================================================

What ran
--------

``make signoff NUM_CORES=10 SIGNOFF_CORES=10`` started from a clean clone of
commit b3bcabd in a build folder of its own. It built the tile from
synthesis to GDS and its three abstracts (about 45 minutes to GDS), then
synthesized and placed the top, and stopped at the top's placement check:
the flow's own stage check counted the 15,833 scan-enable pins as
unconstrained endpoints, since ``scan_en`` has been bounded by
``set_max_delay`` alone since run 010 and the development build of run 010
had not run that check. Commit 495df94 makes the check count an endpoint
that only such a bounded input reaches as constrained, and lists
``scan_en`` beside the resets. The clone was brought to that commit, which
changes nothing else, and ``make signoff NUM_CORES=11 SIGNOFF_CORES=14`` run
again in the same folder: make found every tile stage up to date and
rebuilt the top from its synthesis.

==================================== ============= ============
stage (wall clock)                   tile          top
==================================== ============= ============
synthesis                            1.9 min       2.5 min
floorplan and power grid             1.2 min       2.0 min
placement                            5.5 min       20.4 min
clock tree and its repair            2.7 min       17.6 min
global route                         4.1 min       22.4 min
detailed route                       28.8 min      53.3 min
fill, final report and GDS           3.1 min       9.9 min
==================================== ============= ============

Tile
----

The tile of commit 495df94 has its outputs on its north edge and its inner
M5 strap pairs cut back 5.5 um from that edge, so that the output pins'
tracks stay free. It routed with 0 violations. Its sign-off
(``signoff run signoff/pfe_tile.toml --record`` in the same clone,
``011/pfe_tile_signoff.txt``) ends SIGNOFF FAIL on two checks, neither of
which the pending list of that commit names:

* ``ir``: 0.66% on VDD and 0.65% on VSS, against the tile's 0.5% share,
  worst at clock buffers along the north edge, where the inner straps were
  cut back. Commit d309b80 runs the inner straps to the north edge again and
  puts the output pins on tracks clear of both pairs (run 012: 0.46%).
* ``electrical``: 13 scan-enable pins at the fast corner and 11 at the slow
  one over the 320 ps limit, worst 326.7 ps. The constant inverter of run 010
  is gone: constants that cross a module boundary are now tie cells. Commit
  127dd9d keeps slews 10% under the limit in repair (run 012: met).

Setup is +26.0 ps and hold +9.9 ps; power 34.0 mW. The own checks on this
tile (``011/checks.txt``) are those of run 010 apart from the fanout of the
segment copies, which run 012 answers with register cloning.

Top
---

Global routing ended with a total overflow of 55,536, against 99,802 in run
010 (``011/quena_pfe_grt_congestion.txt``)::

    M2    1758549   638684   36.32%   7 / 1 / 15906
    M4    1748286   640543   36.64%   7 / 1 / 30786
    M6    1242870   483845   38.93%   5 / 0 / 7874
    M7    1242346    76196    6.13%   0 / 3 / 40
    Total 10024566 3042105   30.35%  22 / 17 / 55536

The strips now carry the tiles' outputs, and M7 over the tiles carries
6.1% of its tracks. What overflows is still the band beside the coefficient
macros, where the coefficient words, the issue and head records, the box
lengths and the bank addresses cross the middle cut together (run 012 lists
them by source). The detailed route, bounded at its first optimization
iteration, left 131,916 violations after its initial route and 34,172 after
that iteration (254,212 and 83,772 in run 010), mostly shorts and
end-of-line spacing on M2 to M4 in the band and where the router crossed
over tiles 1 and 5 (``quena_pfe_routed_011.png``).

========================================== ================== ==================
figure                                     run 010            run 011
========================================== ================== ==================
setup WNS, after the tree and repair       -418.0 ps          -628.8 ps
setup TNS, after the tree and repair       -1,038 ns          -1,574 ns
failing setup endpoints                    11,643             12,388
hold WNS, after repair                     -200.0 ps          -168.4 ps
hold buffers                               11,469             6,616
setup WNS, global route                    -845.9 ps          -1,086.9 ps
total overflow, global route               99,802             55,536
violations after detailed route            83,772 (stopped)   34,172
setup WNS, final report                    not reached        -1,048.0 ps
slew and capacitance misses, final report  not reached        2,503 and 5
========================================== ================== ==================

The worst path runs from tile 0's output register to owner bank 5's input
clock gate: the record now climbs to the north strip, runs east about 350 um
and comes back down to the east region, and crosses the scatter's request,
grant and accept logic in the same cycle. Moving the outputs to the strips
halved the overflow but lengthened this path, which needs a register at the
scatter's entry in the RTL.

Sign-off and own checks by hand
-------------------------------

A third start of ``make signoff`` at commit 7e67d33 wrote the tile's views
again from the unchanged routed tile; the top's stages depend on those
files, so make began to rebuild the top from its synthesis, and it was
stopped in global placement. The stages it had redone up to then wrote
databases with the same checksums as before (``1_synth`` to
``3_2_place_iop``), and the top's routed database, GDS, netlist and
parasitics were those of the second start. Commit 26d862b writes each view
only when its routed database is newer. The rest of the target's recipe was
run by hand in the same clone, in the same order: the tile's sign-off with
``--record``, the top's sign-off and ``make checks``. The top's run was made
without ``--record`` and before the tile's report existed, so its ``power``,
``ir`` and ``levels`` errored, and those three were run again once the
tile's report was there (``--only power,ir,levels``). The top has no
typical timing view, since the third start was stopped.

The top's sign-off (``011/quena_pfe_signoff.txt``), 53 minutes on eight
threads::

    SIGNOFF FAIL quena_pfe (not signed off): 19 passed; failed: routing, power, ir, drc, lvs,
    slack, clocks, electrical, levels, record; open: size

========================= ===============================================================
check                     result
========================= ===============================================================
lock, design, bench       pass (bench: 16 items; sustained rate 6.68 pairs a cycle)
equiv, rtl, gatesim       pass
crossings, constrained,   pass
sdc, exceptions, corners
mutants, coverage         pass
slack                     setup -1,048 ps at SS (14,128 of 51,028 endpoints), hold -379 ps
                          at SS and -336 ps at FF on the owner banks' SRAM write data,
                          export_valid -404 ps, pulse width -122 ps on two clock pins
electrical                2,503 pins over 320 ps of slew at SS, 5 over capacitance
clocks                    port skew 254 ps against 47 ps; 225 clock pins over 60 ps of
                          slew at TT
routing                   36 of 40 rules fail
lvs                       621 shorts
drc                       19 of 22 items fail, most on M4 to M6 spacing and bends in the
                          band
power                     passes when run again with the tile's report
ir                        8.31% on VDD and 12.6% on VSS against 2.5%, worst at the owner
                          banks' SRAMs (run again with the tile's report)
levels                    fails: the tile's run of this build ends SIGNOFF FAIL (run again)
size                      60,829 cells against 60,000 (pending)
record                    no row for the top in runs/signoff.csv: this run was made
                          without ``--record``
========================= ===============================================================

The own checks (``011/checks.txt``), run by ``make checks`` on this build:

========================= ================================================================
check                     result
========================= ================================================================
four-state                pass
scan shift, tile          pass, 12 chains
scan shift, top           pass, 124 chains (96 through the tiles)
flat timing               fail: setup -1,041.6 ps, hold -379.3 ps (func, slow); shift mode
                          setup +18.9 ps, hold -110.0 ps (slow) and -154.9 ps (fast)
stage balance, tile       fail: 351.8 ps (T9 100.0 ps to T18 451.8 ps)
fanout, tile              fail: 98 (no cloning in this flow)
SLVT share                pass: tile 21.7%, top 17.2%
utilization, tile         pass: 64.6%
channels, top             pass: 11.95 um widest
clock slew                N/A at both levels: the SDC sets no clock-path slew limit
========================= ================================================================

What follows
------------

* The band needs the gather's select in two levels, one per half of the
  banks, and the tiles' outputs need a register at the scatter's entry;
  both change the frozen RTL.
* The owner banks' SRAM clocks join the tree too late for hold and their
  clock branches are slow; the scan-enable tree needs the design-rule repair
  of commit 8998de9 in a full run.
* ``make signoff`` from a clean checkout of a commit with commit 26d862b,
  run once to its end.
