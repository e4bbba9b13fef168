Top power grid from the current and the drop share
==================================================

Cause
-----

Sign-off of run 013 read the top's static drop at 0.7 V as::

    fail drop/VDD: 8.2847 % (at most 2.5), 58 mV at g_owner[5].u_owner_bank/u_ram_xy/u_macro (494.068, 126.192)
    fail drop/VSS: 12.581 % (at most 2.5), 88.1 mV at g_owner[6].u_owner_bank/u_ram_zc/u_macro (514.372, 163.728)

The M8 and M9 mesh had 1.6 um straps on a 21.6 um pitch, 5.4 ohm a square
for each rail, and the drop across the logic far from the owner banks was 20
to 47 mV as well. Four things added to it:

* Sign-off adds the specification's macro power to what each SRAM's Liberty
  view gives on the workload, so an owner-bank macro counts 8.4 mW, not
  2.5 mW, and the owner-bank block draws 142 mW (16.2 W/mm²) where the
  review had reckoned with 4.6 W/mm².
* Each owner-bank macro reached M6 through one or two M5 straps, 6 to 12
  V5 arrays of 5.9 ohm for its 12 mA.
* The solver draws a tile's current from the middle of each of the tile's
  M6 pins, so the M7 straps nearest each tile's centre line carry the whole
  tile, and with M8 every 21.6 um the M7 straps carried it far.
* M7 every 10.8 um left the owner-bank logic's M6 straps 5.4 um of run to
  the next via stack.

Two faults of the former grid showed on the way. pdngen centres the first
strap of a pair on its offset, while the pin placement takes the pair to
start there, so 4 of the 192 M7 scan pins of ``top17`` sat on the track of a
VSS strap (``scan_out[23]`` at x 229.696 um, strap 229.608 to 230.152 um).
And the M8 and M9 pairs stood 0.4 um apart, where straps wider than 1 um
need 1 um (M8.S.8 and M9.S.8, 12 and 25 markers in run 013's deck, among the
rules that sign-off does not judge).

Fix
---

The Quena-PFE plan, Power grid, derives the new grid. In short: M8 and M9 carry
only power, so they take 2 um straps 1 um apart on a 7.2 um pitch over the
whole die (1.44 ohm a square, what the owner-bank block needs at 58 mA a
bump for 8.5 mV of mesh drop). M7 halves its pitch to 5.4 um east of the
tiles, keeps 10.8 um over the tiles and gets one pair on the centre line of
each tile column that has none near it. M5 goes to 2.7 um in all the top's
logic, with the SRAMs' own straps every 1.08 um (owner banks) and 2.16 um
(coefficient banks). V6 arrays take a 0.08 um cut pitch. Every pair now
starts at its offset, as the pins expect. ``scripts/power_sources.py`` draws
the bumps from the outline and the grid and writes them into the sign-off
configuration.

Method
------

The trials rebuilt only the grid, on two databases:

* run 013's final layout (``layout/final.odb`` of its sign-off), with the
  power of every instance exactly as sign-off's drop check gave it (the
  workload activity, 558.7 mW);
* ``top17`` placed (``3_place.odb``), with a flat activity of 0.1 at the
  inputs scaled so that the cells draw run 013's 69.1 mW, each tile 34.35
  mW, each owner-bank macro 8.42 mW and each coefficient macro 5.00 mW
  (558.7 mW in all). This is an estimate: the clock tree is not built.

Each trial removed the supply nets' wires and pins, ran the grid script,
set the layers' resistance per square and per cut to sign-off's, fed each
net only at the feed points of the configuration (the script counts any
point that misses an M9 strap of its net: none did), and ran
``analyze_power_grid`` on both nets. With the former grid and feed points,
run 013's layout gave 58.0 and 88.1 mV, exactly sign-off's figures.

The grid was also built in the flow, from ``top17``'s synthesis through
floorplan and placement (build ``power_t1``, 2 threads, about 35 minutes),
and that database was solved as it stood, at the same flat activity. The
flow's stage check passed at both stages it runs on::

    FLOW CHECK PASS: 3_3_place_gp
    FLOW CHECK PASS: 3_place

and so did the floorplan check (``FLOORPLAN CHECK PASS: quena_pfe``, widest
vertical cut 59%, tile pins off the top's M5 tracks: 0). None of the 192 M7
scan pins lies within a strap's spacing of an M7 strap, against 4 in
``top17``. pdngen inserted every via there; on run 013's routed layout it
left out three M6 to M7 vias in the logic column of owner banks 0 to 3
(PDN-0110).

Trials
------

Each row changes the one before it; run 013's layout, sign-off's power.

================================================ ========== ==========
grid                                             VDD        VSS
================================================ ========== ==========
former (run 013)                                 58.0 mV    88.1 mV
2 um mesh on 10.8 um, SRAM straps 1.08 um,       27.9 mV    24.9 mV
M7 5.4 um east (the SRAM grid's halo removed
34 rail via stacks beside the coefficient row)
mesh on 7.2 um, SRAM grid without halo           16.4 mV    15.0 mV
M5 2.7 um east, V6 cut pitch 0.08 um             15.5 mV    13.9 mV
M7 pair on each tile column's centre line        13.6 mV    13.8 mV
pairs start at the offset, pins kept clear       13.6 mV    14.3 mV
M5 2.7 um in all the top's logic (this grid)     10.3 mV    11.3 mV
================================================ ========== ==========

Against the row with the centre pairs, a 10.8 um mesh read 17.6 and 19.6 mV
at the owner-bank macros, a 6.0 um mesh gained 0.6 mV, and coefficient-macro
straps every 2.16 um instead of 1.08 um changed nothing beyond 0.1 mV.

Sign-off's own drop check then ran on run 013's layout with this grid: a
copy of run 013's checkout (138c73b) with its final database's grid rebuilt
by this grid script and the feed points of this configuration, run as
``signoff run signoff/quena_pfe.toml --only ir`` (power again from the
workload, then the drop)::

    drop/VDD pass 1.4576 % (at most 2.5), 10.2 mV at u_tile0 (78.489, 225.807)
    drop/VSS pass 1.6041 % (at most 2.5), 11.2 mV at g_owner[6].u_owner_bank/u_ram_zc/u_macro (514.372, 163.728)
    fail pending/*: nothing fails under the pending row quena_pfe:ir:*: remove the row
    note: static, with ideal supplies: VDD at the 550 points of power.sources; VSS at the 600 points of power.sources

The check cannot run on a placed database: it needs the final netlist's
workload activity and extracted parasitics for the power it solves at.

Results
-------

================================= ============ ==================== ====================
layout and power                  grid         VDD                  VSS
================================= ============ ==================== ====================
run 013, sign-off                 former       58.0 mV (8.28%)      88.1 mV (12.58%)
run 013, sign-off                 this one     10.2 mV (1.46%)      11.2 mV (1.60%)
run 013, sign-off's power         this one     10.3 mV (1.47%)      11.3 mV (1.61%)
``top17`` placed, flat activity   former       60.2 mV (8.60%)      92.8 mV (13.25%)
``top17`` placed, flat activity   this one     10.4 mV (1.49%)      11.9 mV (1.69%)
``power_t1``, flat activity       this one     10.3 mV (1.47%)      11.9 mV (1.70%)
================================= ============ ==================== ====================

The worst points with this grid are tile 0 (VDD, run 013's layout), owner
bank 6's macros (VSS on every layout, VDD in ``power_t1``) and owner bank
6's written clock gate (VDD, ``top17``).

Over the tiles, M7 power takes 12.5% of the tracks where a regular pair
serves the centre line (tile 0) and 13.8 to 15.2% with the added pair, against
12.5% before. East of the tiles it takes 25%, M5 takes 18% in the top's
logic (9% before) and M6 16%, as before (``power_t1``).

Not checked
-----------

* Sign-off's drop check ran only on run 013's layout, whose signal wires
  cross the new straps; no database of this grid has been routed.
* The new outline of 533.79 by 292.68 um has no database yet. The feed points
  were written for it once (55 VDD and 60 VSS bumps, 525 and 570 points) to
  see that the script serves it, and the committed lists are for the present
  outline.
* No detailed route ran over this grid, so its cost in routing (M5 stacks in
  the band, M7 east of the tiles) and the router's view of the via arrays are
  not measured. The deck's via spacing is met by the arrays' cut pitches, not
  by a run of the deck.
* Current density is not judged, by sign-off or here.
