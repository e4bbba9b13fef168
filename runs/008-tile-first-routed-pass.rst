Tile's first routed pass and sign-off
=====================================

What ran
--------

The tile was taken from synthesis to GDS with ``make tile-final
NUM_CORES=8``, on the RTL of commit ff852c8 and the flow of commit 6185340:
scan chains ordered by clock branch, the constraints read again after the
clock tree (``flow/common/post_cts.tcl``) with repair then, a hold margin of
15 ps and a setup margin of 5 ps. ``signoff run signoff/pfe_tile.toml -j 5``
then judged the routed tile, with the sign-off configuration of commit
114624c. The whole flow took 42 minutes, the sign-off run 11.

The layout picture is ``pfe_tile_routed_008.png``, and the sign-off output is
``008/pfe_tile_signoff.txt``.

Results
-------

================================== ================ ======================
figure                             flow             sign-off
================================== ================ ======================
setup WNS, slow corner, func       +3.4 ps          -6.6 ps (10 endpoints)
hold WNS, fast corner              +0.6 ps          +9.7 ps
clock skew                         230 ps (report)  60 ps
clock latency                                       259 ps (SS)
hold buffers after the tree        2,757
cells placed                       41,658 (synthesis 39,531)
utilization                        62.9%
router violations                  0                0
DRC                                                 0 judged
static drop (VDD, VSS)                              0.92%, 0.93%
power, stream workload                              32.6 mW
================================== ================ ======================

The chains now leave a clock branch at most 17 times in all, against every
few flops before, and hold repair after the tree found 2,243 endpoints
short of its 15 ps margin, worst -56.8 ps on the box registers, instead of
9,581 at -173 ps in run 007. Global routing had no overflow (M2 44%, M3
35%) and repair there took setup from -15.4 ps to +1.4 ps.

What failed
-----------

* ``slack``: ``in_valid`` to ``u_input/tail[24]``, -6.6 ps, through a
  buffer of fanout 86. The flow's 5 ps setup margin did not cover the
  difference between its parasitics and sign-off's extraction, so the
  margin is 20 ps from commit 5b43833.
* ``ir``: 0.92% on VDD and 0.93% on VSS against the tile's 0.5% share, worst
  at clock buffers. The M5 and M6 strap pitches are halved from commit
  5b43833.
* ``rtl``: 146 registers of the input stage differ. The run read the RTL of
  the working tree, which already held the register cloning of commit
  fd6d79e, against a layout built before it, so this item says nothing of
  the layout.
* ``record``: ``runs/signoff.csv`` had no row for the tile.

The project's own checks on the same layout (commands as in the
``checks`` target of the Makefile) found the stage balance missed, with a
spread of 258 ps between T9 (131 ps) and T18 (389 ps), and the fanout
missed, with the segment register reaching 591 gate inputs through its
buffers, the input enable 303 and a fraction digit 102. The fanout is
answered by the register cloning of commit fd6d79e. SLVT was 24.5% of the
cells, the scan shift simulation passed all 12 chains, and the clock slew
check had no limit to judge.
