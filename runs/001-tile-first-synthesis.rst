Tile first synthesis
====================

What ran
--------

``make tile-synth`` on the first complete tile RTL, with eight slots, then on
the commits that followed, and on the commit that set ``SLOTS`` to 4. The
settings are those of the tile's flow configuration: Yosys with slang at the
slow corner, ``SYNTH_ARGS = -noabc``, no adder map, LVT then RVT then SLVT,
hierarchical synthesis with every module kept, and ``DFFHQx4`` unusable.

The first attempt stopped in the memory check::

    Memories found in the design:
      128 |   213 |  27264 | pfe_tile_table_rom$pfe_tile.u_table.u_rom
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The basis-function table is a constant ROM, which Yosys maps to logic, so
``SYNTH_MEMORY_MAX_BITS`` was raised to 32768 for the tile. Every
``pfe_clock_gate`` became an ``ICGx1_ASAP7_75t_R`` (17 in the tile)::

    Clock gates mapped to ICGx1_ASAP7_75t_R: 17

Figures
-------

================================ ======== ======== ========== ======
netlist                          cells    flops    area um2   ICGs
================================ ======== ======== ========== ======
first tile RTL, 8 slots          41,656   4,739    5,537      17
later commit, 8 slots            41,562   4,797    5,541      17
SLOTS = 4                        39,366   4,349    5,240      17
================================ ======== ======== ========== ======

The slot array costs about 470 cells and 110 flops a slot, so the tile is
about 37,500 cells plus 470 a slot. Per module at eight slots: interpolation
9,700, geometry 7,500, scale 5,900, vector 5,900, slots 5,800, table ROM
2,600, input 2,000, control 1,100 and table 1,100 cells. All are well under
the locked 54,000 cells, whose synthesized netlist may hold 1.5 times as many.

Outline
-------

The scan swap adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), about 350 um2.
At eight slots that made 5,890 um2, so the core was set to 100.764 by 100.71 um
(1,866 sites by 373 rows, 10,148 um2) for 58%, and the die to 102.924 by
102.87 um with a 1.08 um margin. The floorplan reported::

    Design area 5891 um^2 58% utilization.

At four slots the same outline holds the tile at about 55%.
