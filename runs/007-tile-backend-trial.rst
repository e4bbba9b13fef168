Tile back-end trial with the stock clock-tree and routing steps
===============================================================

What ran
--------

The tile's flow of run 003 (``flow/pfe_tile/config.mk`` at commit 35e3639,
four slots, scan and clock gates in) was taken past placement with the stock
ORFS steps, to see what the clock tree and routing stages meet before the
project's own hooks for them exist: ``make ... finish`` with
``HOLD_SLACK_MARGIN=20`` and ``NUM_CORES=8``, in a build folder of its own.
Nothing in the flow re-read the SDC after the clock tree, so the port budgets
still counted from an ideal clock.

What happened
-------------

The clock tree built one branch for each of the 17 stage clock gates and
balanced them against the free branch with 12 delay buffers. Hold repair after
the tree then found 9,581 endpoints short, mostly scan inputs::

    [INFO RSZ-0046] Found 9581 endpoints with hold violations.
    final | 47 | 295 | 0 | +11.6% | -173.191 | -10738.359 | u_geometry/box[49]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The chains are stitched by location alone, so a chain steps between flops of
different stage clocks, whose arrivals differ by up to about 170 ps.

At global route the repair found 1,133 setup endpoints, led by the tile's
input ports into the input skid queue::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -588.173 | -39095.2 | -140852.7 | 1133 | u_input/head[7]$_DFFE_PP_/D

and the incremental global route that followed failed after 50 minutes::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route of the same stage had no overflow at 29% usage (M2
51%, M3 42%, M4 20%), so the overflow came from the repair's changes, not from
the placement.

Diagnosis and what follows
--------------------------

* The port budgets must be read again once the tree is built
  (``clock_tree_built`` and ``at_mean_arrival`` in a post-tree hook, with
  ``SKIP_CTS_REPAIR_TIMING``), or every input path is timed against the wrong
  edge.
* Scan chains must be ordered by stage clock as well as by location, so that
  a shift path stays inside one branch of the tree.
* The hold margin and the repair at global route are judged only after those
  two changes.

Figures
-------

=============================== ============== ===============================
figure                          after the tree at global route
=============================== ============== ===============================
setup WNS, slow corner          one endpoint   -588.2 ps, -10.2 ps after repair
hold WNS (margin 20 ps)         -173.2 ps      -57.8 ps after repair
hold buffers                    295            none added
area growth from placement      +11.6%         +13.4%
overflow                        none           congestion error (GRT-0232)
=============================== ============== ===============================

Detailed routing, GDS and sign-off were not reached.
