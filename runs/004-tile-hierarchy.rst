Tile synthesis: hierarchical or flat
====================================

What ran
--------

The tile of run 003 was placed a second time from a flat synthesis
(``SYNTH_HIERARCHICAL = 0``), with everything else equal, to see whether the
constant nets that run 003 left could be had without the hierarchy's timing.

Cause of the constant nets
--------------------------

The top Booth digit of ``t8_fraction_digit`` and ``t8_square_digit`` in
``pfe_tile_table`` has constant bits (bits 18 and 20 of each copy are 0, and
bit 19 repeats bit 17). The netlist drives them from a tie cell::

    TIELOx1_ASAP7_75t_L _1571_ ( .L(_0771_) );
    BUFx2_ASAP7_75t_L _1572_ ( .A(_0771_), .Y(t8_fraction_digit[18]) );

``pfe_tile_interp`` still decodes them, so an inverter behind the tie drives
about 70 XNOR gates on each. A kept module boundary stops Yosys from
propagating the constant.

Figures
-------

=================================== ============= =============
figure                              hierarchical  flat
=================================== ============= =============
synthesized cells                   39,366        36,695
synthesized area                    5,240 um2     4,910 um2
utilization in the same outline     58.1%         55.3%
setup WNS after detailed placement  +33.10 ps     -10.53 ps
setup TNS                           0             -287.2 ps
hold WNS, ideal clocks              +0.12 ps      -0.03 ps
slew violations                     135           0
=================================== ============= =============

Decision
--------

The flow keeps hierarchical synthesis: it is 44 ps faster after placement,
as the closing notes found for multiply arrays. The 135 slew violations are
on constant nets that no timed path crosses, and go away once the
interpolation decodes only the digit bits that can change, which is an RTL
change in ``pfe_tile_interp`` or ``pfe_tile_table``. Until then they stand
as electrical violations at sign-off.
