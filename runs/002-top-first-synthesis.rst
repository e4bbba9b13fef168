Top first synthesis
===================

What ran
--------

The top's synthesis with the tile as a black box, first on the top RTL as it
landed (the tile's ports from a stand-in declaration, in a scratch folder),
then ``make top-synth`` once the tile RTL was in. Two scripts were compared on
the first: the flow's ``SYNTH_ARGS = -noabc`` and Yosys's default script.

Figures
-------

======================================= ======== ======== ==========
netlist                                 cells    flops    area um2
======================================= ======== ======== ==========
first top RTL, -noabc                   69,350   14,731   10,030
first top RTL, default script           68,256   14,730   9,880
dispatch split into head and issue      68,164   15,971   9,950
======================================= ======== ======== ==========

Areas leave out the 32 SRAM macros (10,250 um2). The largest units are the
scatter (15,500 cells), the dispatch (9,700), the gather (9,000), the export
(2,800) and the registers (2,100); each owner bank has about 2,000 and each
lane queue 1,500. The script makes little difference, so the count comes from
the RTL.

Diagnosis
---------

The locked size of the top is 40,000 cells, of which the synthesized netlist
may hold 1.5 times, buffers and ties aside, that is 60,000. The top is about
68,000 cells with about 5,000 buffers, so it is over that bar by some 3,000
cells, mostly in the scatter's crossbar and the dispatch.

The scanned core-clock flops number about 15,600. With chains of at most 600
flops that needs 27 core chains and one ring chain, while ``TOP_SCAN_CHAINS``
is 24, so the stitcher stops with FLW-0815 until the top has at least 28
chains.
