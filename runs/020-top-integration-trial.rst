Top integration trial at the new outline
========================================

What ran
--------

The closure changes of runs 015 to 019 came together in one top trial,
``integ_t1``: the gather chain and the read-stage modules, the band's flow
(strip repeaters for box lengths and coefficient writes, scan ports beside
their chains, port registers at their edges, lane queues returned to the
west region), the scan-enable constraints by mode of run 017 (first commit),
the top grid of run 019, and the 533.79 by 292.68 um outline around the
100.44 um tile of run 016, whose views it used. It ran from synthesis to
global route on eight threads, from the commit that merged these branches
(``integ1``, merged into main as b5467c0), with the floorplan outline and
the regenerated bump points::

    the Makefile's orfs call for quena_pfe with NUM_CORES=8,
    TILE_RESULTS=tileflow_b/results/asap7/pfe_tile/base (run 016's tile) and the target
    integ_t1/results/asap7/quena_pfe/base/5_1_grt.odb

A second trial, ``integ_t2``, reran only global route from the same tree
with M3 and M5 in the six gaps between tile columns derated to a fifth
(``set_global_routing_region_adjustment ... -adjustment 0.8``).

Findings
--------

The band's horizontal layers improved against run 018's ``band_t4`` (M4
from 4,847 to 2,678, M6 from 1,789 to 1,092), but the vertical layers still
overflow, most of it in the gap between tile columns 2 and 3 and in the west
region just north of the band. The placed picture shows why: the scatter's
entry registers, nearly 2,900 flops, are spread through both strips over
columns 2 and 3 and through the band's east end, so every tile output that
reaches an entry register in a strip drops again to the scatter's choice in
the band, and the shortest drop is the gap. The lane queues of lanes 4 to 7
meet the band's west end through the 27.9 um west region on M3 and M5.

Derating the gaps did not move that traffic onto M7 over the tiles: total
overflow rose from 77,743 to 148,852, M3 from 49,639 to 103,635, so the
vertical demand has no shorter way and the fix is where the scatter's
entry sits, not the router's layer choice. The derating was not kept.

The floorplan check on the placed top fails the band at two cuts:

========= ========== ======== ===== ======== ======== =====
cut (um)  band nets  offered  use   all nets offered  use
========= ========== ======== ===== ======== ======== =====
131.7     1,098      1,261    87%   1,460    2,156    68%
184.1     1,155      1,266    91%   1,654    2,165    76%
236.6     959        1,264    76%   1,533    2,158    71%
289.1     861        1,266    68%   1,582    2,165    73%
341.6     696        1,261    55%   1,562    2,156    72%
========= ========== ======== ===== ======== ======== =====

Figures
-------

Global route (``GRT-0096``, after ten congestion iterations):

======= ========== ============ ============
layer   ``top16``  ``integ_t1`` ``integ_t2``
======= ========== ============ ============
M2      6,585      9,241        21,187
M3      11,152     49,639       103,635
M4      14,483     2,678        2,682
M5      3,325      12,062       16,260
M6      5,355      1,092        1,077
M7      312        3,031        4,011
total   41,212     77,743       148,852
======= ========== ============ ============

Timing of ``integ_t1`` at global route, slow corner: worst setup -1,439.4 ps
from a scatter entry register to the scatter's sent record across the east
end (``u_scatter/entry[348]`` to ``u_scatter/sent_record[525]``), total
-1,408.7 ns; worst hold -254.4 ps at owner bank 3's SRAM write data. After
the tree the worst setup was -980.7 ps. Design area 108,341 um2 at 70% of
the core.

Pictures: ``quena_pfe_placed_020.png`` (placed, coloured by unit),
``quena_pfe_grt_020_horizontal.png`` and ``quena_pfe_grt_020_vertical.png``
(usage over capacity of M2, M4 and M6, and of M3, M5 and M7, drawn by
``scripts/reports/congestion_image.py``).

Not checked
-----------

Neither trial went on to detailed route, since global route overflows.
The clock branches and repair settings of run 017's later commits and the
tile stage balance of run 015 were not in this trial. The scatter's entry
was not constrained to a region; that is the next change.
