Tile placement
==============

What ran
--------

``make tile-place`` on the committed RTL at four slots (the sources exported
from the checkout into a snapshot folder and named by ``SOURCE_ROOT``), with
the slow and fast corners loaded, scan flops and clock gates in. Placement is
ORFS's: global placement, timing-driven and routability-driven, then
``repair_design`` and detailed placement. No timing repair runs before the
clock tree, and clocks are ideal.

Faults on the way
-----------------

The stage check after global placement found the cells that placement adds
without supplies::

    unconnected supply pin place3055/VDD
    CHECK FAIL: 2590 supply pins are on no net

ORFS connects supplies only in its final report, so the flow now runs
``global_connect`` after global placement and after ``repair_design``. The
next check failed on the grid::

    [ERROR PSM-0069] Check connectivity failed on VDD.

Globally placed cells sit between rows and miss their rails, so before
legalization the check judges the grid with its fixed cells (taps) only, and
after detailed placement with every cell.

The first outline had been sized for eight slots. At four slots the floorplan
check failed::

    FAIL utilization 53.8% is outside the target

and the worst path was ``scan_en`` into the scan enables, with half the
period outside the tile::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_geometry/t5_rows[56]$_DFF_P_
      -4.02   slack (VIOLATED)

The core became 96.93 by 96.93 um (1,795 sites by 359 rows) and the die
99.09 um square, and ``scan_en`` now has 30% of the period outside, since its
tree reaches every scan flop and clock gate.

Figures
-------

============================ ========== ========== =========
figure                       sized for 8 after fix  stage
============================ ========== ========== =========
utilization                  53.8%      58.1%      3_place
setup WNS, slow corner       -4.02 ps   +33.10 ps  3_place
setup TNS                    -62.2 ps   0          3_place
hold WNS, ideal clocks       +0.22 ps   +0.12 ps   3_place
global placement overflow    0.10       0.10       3_3
cells                        39,171     38,944     3_place
cell area                    5,463 um2  5,455 um2  3_place
============================ ========== ========== =========

The worst path is now the table read into the interpolation (T8 to T9),
``u_table/t8_fraction_digit[13]`` to ``u_interp/t9_linear_rows[30]``. The
12 chains hold 363 flops each (356 in the last), all on ``core_clk``.

Left open
---------

The report after detailed placement lists 135 slew violations of up to
937 ps, all on nets that a tie cell drives through an inverter into about 70
XNOR gates of the interpolation's multipliers. The table module passes a
constant to the interpolation module, and hierarchical synthesis does not
propagate it across the boundary. These nets carry no timed path, and
``repair_design`` leaves them. A flat synthesis is being compared.

Later commit
------------

The same flow on commit ecbaa9d, whose tile RTL keeps the Booth digits'
constant bits inside the interpolation, gave 39,531 synthesized cells
(5,260 um2, 4,393 flops), 58.3% utilization, setup WNS +65.2 ps and TNS 0
at the slow corner, hold +0.25 ps with ideal clocks, and no slew violation.
The worst path is inside the scale stage, ``u_scale/rows[431]`` to
``u_scale/t12_rows[26]``. Its abstract (LEF, and Liberty at the slow, fast and
typical corners, one corner a session) feeds the top of run 006.
