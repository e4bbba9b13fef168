Floorplan check on bad inputs
=============================

What ran
--------

``scripts/check_floorplan.py pfe_tile --odb FILE`` on three scratch copies of
the placed tile of run 003, each broken on purpose by a short OpenROAD Python
edit, and on a file that does not exist. The placed tile itself passes.

Results
-------

A chain joined behind another, so that chain 0 runs on into chain 1::

    chain  0:  726 flops, clock core_clk, ends at scan_out[1]
    FAIL chain 0 has 726 flops, over 600
    FAIL chain 0 ends at scan_out[1]
    FAIL chain 1 is empty
    FLOORPLAN CHECK FAIL: 5 problems in pfe_tile

An input pin moved to the north edge::

    FAIL pin in_valid is on the north side, not south
    FLOORPLAN CHECK FAIL: 1 problems in pfe_tile

A missing database::

    FLOORPLAN CHECK FAIL: cannot read /work/main/build/flow/does_not_exist.odb

Each run exited with status 1. The tile outline sized for eight slots had
already failed the check on utilization in run 003 (53.8% against 54% to
64%).

Stage check on bad constraints
------------------------------

``flow/common/check_flow.tcl`` on the tile after global placement, reading a
scratch copy of the constraints (``CONSTRAINTS_DIR``) in which the output
delays cover only ``in_ready`` and ``out_valid`` and one false path names a
pin that does not exist::

    CHECK FAIL: constraint matches nothing: STA-363 pin 'u_nowhere/D' not found.
    CHECK FAIL: check_setup: Warning: There are 117 output ports missing set_output_delay. ...
    CHECK FAIL: check_setup: Warning: There are 117 unconstrained endpoints. ...
    FLOW CHECK FAIL: 3 problems at 3_3_place_gp

The run exited with status 2 through make. The committed constraints pass.

Bad top layout
--------------

A scratch copy of the placed top of run 006 with coefficient bank 0 turned
to R90, through the floorplan check::

    FAIL macro u_gather/g_bank\[0\].u_ram/u_macro is turned (R90)
    FAIL 1032 cells lie in macro keep-outs
    FAIL channel u_gather/g_bank\[0\].u_ram/u_macro to u_tile0 is 42.00 um wide
    FLOORPLAN CHECK FAIL: 4 problems in quena_pfe

and, with one flop's VDD pin also cut from its net, through the stage check::

    CHECK FAIL: macro u_gather/g_bank\[0\].u_ram/u_macro is turned (R90)
    CHECK FAIL: 1 supply pins are on no net
    CHECK FAIL: supply net VDD is not connected through the grid: PSM-0069
    CHECK FAIL: check_placement: DPL-0033
    FLOW CHECK FAIL: 5 problems at 3_scratch_bad
