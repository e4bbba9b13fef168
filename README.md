# Quena-PFE

Quena-PFE is the pair-force engine of a membrane-simulation accelerator. It takes bead pairs on eight 128-bit lanes from the neighbour-list unit, reads the Lennard-Jones and Coulomb coefficients of each pair from 16 coefficient banks, computes the pair force in one of eight hardened force tiles (`pfe_tile`) and adds it into eight owner banks, which you read out through the export port at the end of a step. The top level is `quena_pfe`, with 16 `fakeram7_256x34` and 16 `fakeregfile_128x64` macros, on ASAP7 at 1.0667 GHz (937.5 ps) at the slow corner (SS, 0.63 V, 100 C).

![Top after seven detailed-route iterations, run 025's tEd (not a sign-off database): lane queues (west), dispatch and gather in the band, scatter and owner banks (east)](runs/quena_pfe_routed_025.png)

The placed top of this commit's RTL and flow (run 027's `tU`, not routed) is `runs/quena_pfe_placed_027.png`: lane queues (red, west), dispatch (grey) in the band's west end, gather (olive) along the band, scatter (pink), owner banks (purple) and export (cyan) in the east region.

The design is **not signed off**. `make signoff` ran once from a clean checkout, without a stop, through GDS, the sign-off command in both modes and the own checks at both levels (run 013, commit 138c73b, 3 h 50 min): the tile ended SIGNOFF OPEN on one `tool:` row and the top failed on routing, timing, clocks, slew, drop, DRC and LVS. Runs 015 to 020 then worked the closure findings class by class, each in trials of its own: `scan_en` held at 0 in `func` and timed on the 10 ns test clocks in `shift` (run 017), a clock plan that balances every port register within 48 ps after the tree (run 017), a top grid derived from its current that reads 1.46% and 1.60% static drop in sign-off's check (run 019), the gather as a chain of OR stages along the coefficient pairs (run 018), the tile in its 100.44 um outline (run 016), its stages rebalanced in the RTL and the T9 array given its own digit copies, which meets the stage balance at 119.0 ps routed against 150 ps with the tile signed off OPEN on its one `tool:` row (run 021), and the top at 533.79 by 292.68 um with its west and east regions fenced for global placement (run 022) and a tree whose clock gates are copied for each 60 um part of their registers, which brings every register within 60.7 ps of the mean at the tree stage (run 023). With the owner pairs 32 um apart inside the east region, global routing after the tree overflows by 7,086 (15,192 in run 022, 77,743 in run 020), and six iterations of detailed route on that global route leave 1,102 violations, the first detailed route of the top since run 013 (run 024). Run 025 then took the worst classes after the tree at their causes in the RTL: each coefficient pair holds its own select registers (the gather's bank broadcast), the dispatch's run state enters at its last gate and its issue registers load without a clock gate, each pair registers the coefficient writes, the owner banks choose their forwarded sum a cycle ahead, and each tile column has a copy of the box lengths. With them global routing of the placed top overflows by 655 and, after the tree, by 1,605, and seven detailed-route iterations on that global route leave 418 violations (run 025's `tE` and `tEd`). Run 026 took the classes left after the tree at their causes: placement's design repair built chains of up to 14 buffers on 128-bit selects, which the flow now replaces by trees before that repair; a lane queue's entry gate had a port in its enable; the lane credit ports' enable came from the die's middle; the dispatch's head registers spread 400 um east along the band away from the choice that enables them, and now stand in the lane queues. After the tree the top has 1,141 failing endpoints and -75.3 ns of TNS (2,502 and -201.7 ns in run 025), and the project's floorplan check passes again on the placed top (77% at the band's worst cut), but global routing overflows by 6,519 after the tree, most of it where the records leave the compact dispatch into the band's channels and in the south strip below tile columns 2 and 3. The global-route stage's setup repair then ends at -283.3 ps with 3,471 failing endpoints and -71.5 ns (run 026's `tM`; -345.3 ps in run 025), held at a scatter clock gate's enable; its hold repair was stopped unfinished. Run 027 took the choices off the clock gates: the scatter's records follow its choice a cycle behind (a pair now reaches its owner-bank write at edge 28 of 28), each lane has two head places so the lane queue's take waits on registers only, the export's places form a ring, and the scatter's and the dispatch's choices take fewer logic levels; the flow orders the scan chains by clock leaf after the tree, and the balance takes up to eight delay buffers in series and hangs no group on a leaf's output. After the tree the top then has 379 failing endpoints, -79.3 ps and -3.9 ns, with every port register within 44.3 ps of the mean clock (run 027's `tU4`; 1,141, -324.3 ps and -75.3 ns in run 026), but the placed top overflows global routing by 9,970 and by 21,862 after the tree (`tU`), in the south strip where the coefficient writes reach their registers, in the east region beside the owner banks and in the band's west end. No routed top of this commit has been repaired, signed off or built in one run.

## Targets and results

Figures come from the runs named in each row. Run 013 is `make signoff` from a clean clone of commit 138c73b, in one run (run record 013). Run 012 is the development build of the tile at commit 127dd9d, signed off from a clean clone of commit 7772af1 (run record 012); run 013 repeats its tile with the same figures. Run 014 holds the top trials of the RTL changes made after run 013 (`top14` to `top17`, to placement and, for `top16`, to global routing), which are the RTL of this commit (run record 014). The top's figures from runs 011 and 013 are of the RTL before those changes, and main's SRAM clock choice (commit 4e566ad) came after run 013 too. Run 016 is the tile in the 100.44 um outline that the outline goal asks for, built at commit 31b39ca and signed off at commit 9841504 (run record 016); the top has not been run on it. Runs 015 and 017 to 020 are trials of the closure changes on branches merged into this commit, each named with its build in its run record: run 015 the tile's stage balance, run 017 the scan-enable constraints and the clock plan (`cons_t3`, the previous outline and RTL), run 018 the band's demand, run 019 the top's grid, and run 020 all of them together at the new outline (`integ_t1`, to global route). Run 021 is the tile of this commit, built to GDS at commit 5c78f09's RTL and signed off at commit df8f069 (run record 021). Run 022 holds the top trials of the fences (`fence_t2` to `fence_t6`, from run 020's synthesis on run 016's tile views), whose fences are this commit's. Run 023 is the top's tree stage rebuilt on `fence_t5`'s placement with the clock hooks of this commit (`clock_t1`). Run 024 holds the top trials of the owner pairs' spacing from run 022's synthesis on run 021's tile views (`og32` to global route, `og32r` with the stage's repair, unfinished, `og32d` to six detailed-route iterations), whose floorplan and global-route hook are this commit's. Run 025 holds the top trials of the RTL changes of that pass, each synthesized again on run 024's floorplan and run 021's tile views (`tA` to `tG`, run record 025). Run 026 holds the trials of that pass's RTL and flow changes on the same floorplan and tile views (`tH` to `tM`, run record 026). Run 027 holds the trials of this commit's changes, each synthesized again on the same floorplan with run 021's tile views (`tP` to `tU4`, run record 027); `tU` is this commit's RTL, placed with this commit's flow, and `tU4` is this commit's tree stage on `tU`'s placement.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, membrane workload | at least 6.0 pairs a cycle | 6.75 pairs a cycle (drain 1,051 cycles, whole step 5.69) | top bench run workload, CI of this commit |
| tile input port to output port | at most 18 cycles | 18 cycles | tile bench run stream |
| lane port to owner-bank write | at most 28 cycles | 28 edges | top pipeline as built (plan, Pipeline) |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; rtl's random runs open as a `tool:` row | `signoff run signoff/pfe_tile.toml --record`, run 021 (runs 012, 013 and 016: the same row open) |
| tile setup slack, routed, SS, 5% OCV | not negative | +37.5 ps (func) | sign-off, run 021 (+22.5 ps in run 016) |
| tile hold slack, routed, FF | not negative | +6.0 ps | sign-off, run 021 (+7.5 ps in run 016) |
| tile clock skew, latency | sign-off's clocks check | 33.0 ps skew, 281 ps latency; passes | sign-off, run 021 |
| tile DRC, LVS, routing | clean | 0 DRC, LVS traced, 0 router violations | sign-off, run 021 |
| tile static IR drop | 0.5% share of 3% | 0.37% | sign-off, run 021 (0.38% in run 016) |
| tile slew | Liberty's and the SDC's limit | met | sign-off, run 021 |
| tile utilization | 58% at RTL freeze | 62.4% at global placement and 66.7% routed in the 100.44 um outline with the rebalanced stages (58.0% and 63.1% in run 016, before them) | `scripts/checks/utilization.py`, run 021 |
| stage balance | every internal stage within 150 ps | spread 119.0 ps routed (T13 178.2 ps to T6 297.1 ps): passes; table in `doc/tile_stage_slack.rst` | `scripts/checks/stage_slack.py`, run 021 (175.8 ps in run 015's trial, 270.3 ps in run 016) |
| fanout of enable and interpolation registers | at most 64 loads | 58 through buffers, with 33 register copies made by placement | `scripts/checks/fanout.py`, run 021 |
| SLVT share | at most 32% of cells | tile 31.6%, top 16.1% | `scripts/checks/slvt_share.py`, runs 021 and 013 |
| scan chains | at most 600 flops, domains apart, every chain shifts | tile 12 chains shift on the routed netlist of run 021 (at most 380 flops and 4,555 scan flops in run 016); top 124 chains (96 through the tiles) shift on the routed netlists of run 013; with this commit's RTL the top has 132 scan ports and its 20,454 `core_clk` scan flops are stitched into 35 chains of at most 585, ordered by clock leaf after the tree (run 027's `tU`, not routed) | scan shift check, runs 012 and 013; floorplan check; stitching log of run 014 |
| tile power, stream workload | none | 36.5 mW | sign-off, run 021 |
| top size of its own | locked 120,000 | 60,829 cells in run 013 (judged then against the old 40,000); about 72,500 at synthesis with the gather chain, not yet judged by sign-off | sign-off size check, run 013; synthesis of run 020 |
| top channels | at most 12 um | 11.95 um widest; 11.88 um at the new outline; the owner pairs' 32 um gaps lie inside the east region, a logic region (plan, Channels) | `scripts/checks/channels.py`, run 013; floorplan check, runs 020 and 024; the check's band cuts pass on this commit's placed top at 77% at x = 184.1 um (run 026's `tM`; 81% to 89% in run 025's `tF` and run 026's `tH` and `tK`) |
| top outline | at most 159,350 um2 | 533.79 by 292.68 um, 156,230 um2 (not yet judged by sign-off) | floorplan, runs 020 and 022 |
| tile outline | 9,886 to 10,290 um2 | 100.44 by 100.44 um, 10,088 um2: passes | sign-off, run 016 |
| top global routing | no overflow | this commit's RTL and flow: 9,970 on the placed top (M3 5,501) and 21,862 after the tree (M3 9,990), the placed top's mostly vertical in the south strip at x = 200 to 350 um where the coefficient writes come down a tile-column gap to their registers and their strip repeaters go up across the tile row (run 027's `tU`): **miss**; 27,784 and 28,479 on `tS` and `tT`, where timing-driven placement drew the scatter between the owner banks' SRAMs. Run 026's flow: 2,193 on the placed top and 6,519 after the tree (M3 2,882), most of it in the band at x = 100 to 150 um where the records leave the compact dispatch and in the south strip below tile columns 2 and 3 (run 026's `tM`): **miss**. Run 025: total overflow 1,605 after the tree (M4 405, M3 384, M6 345), a third of it in the south strip below tile column 1; 655 on the placed top before the tree; with the box copies of this commit 972 placed and 3,807 after the tree (`tF`): **miss** | global route, run 025's `tE`; 7,086 after the tree in run 024 (3,203 placed); 15,192 in run 022 with the owner pairs 11.88 um apart (77,743 in run 020, 68,609 in run 013, 41,212 in run 014's `top16`, 34,727 in run 017's `cons_t3`) |
| top routing | clean | 418 router violations after seven detailed-route iterations (334 of them where the band's east end meets the east region), on a global route without the stage's repair, not signed off: **miss**; 1,102 after six in run 024. Run 013: 38,045 after one iteration; sign-off's routing check failed on 38 of 42 rules, and LVS found 691 shorts | detailed route, run 025's `tEd`; run 024's `og32d`; sign-off, run 013 |
| top setup, routed, SS | not negative | -807.5 ps, tile 0 through the scatter's choice to owner bank 2's SRAM row address: **miss**. With this commit's RTL and flow, -79.3 ps at the tree stage (379 failing endpoints, -3.9 ns, placement estimate with clock wires on M5, run 027's `tU4`: the tiles' `out_ready` from the scatter, the owner SRAMs' inputs, the lane queues' pointers and counts). At global route: -162.6 ps with run 017's constraints and clock plan on the previous outline, -1,439.4 ps in run 020 (scatter entry to sent record, across the spread entry registers), -790.8 ps in run 022 without the stage's repair (dispatch gate enables and owner sums); with run 023's tree -1,236.4 ps on the global-route estimate (path not read) and -355.4 ps on the placement estimate; in run 024 -740.5 ps at global route before the stage's repair (tile 0's `out_valid` through a repeater chain to a scatter clock-gate enable) and -385.8 ps 70 minutes into that repair, which was stopped unfinished; in run 026, with this commit's RTL and flow, -324.3 ps at the tree stage (1,141 failing endpoints, -75.3 ns, placement estimate with clock wires on M5, `tM`: a scatter place gate's enable, whose gate clock comes about 200 ps before its registers'), -283.3 ps at the end of the global-route stage's setup repair (3,471 failing endpoints, -71.5 ns, the same gate); in run 025 -211.5 ps at the tree stage on the placement estimate (`tG`; the worst 400 endpoints: coefficient write strobes and dispatch paths from the register block, which is clocked late, the lane queues' entry gates, the scatter's first places), and -345.3 ps at the end of the global-route stage's setup repair on `tA` (tile 2's `in_coeff`, whose SRAM is clocked about 250 ps after the tile's registers) | sign-off, run 013; flat timing -800.9 ps; runs 017, 020, 024, 025 and 026 |
| top hold, routed | not negative | -214.6 ps at SS on owner bank 1's SRAM write data, -193.8 ps at FF: **miss**; -164.3 ps at global route before that stage's repair in run 017 | sign-off, run 013; run 017 |
| top clocks and electrical | sign-off | port skew 103 ps against 47 ps, 155 clock pins over 60 ps of slew at TT; 987 pins over the 320 ps slew limit and 4 over capacitance: **miss**. With this commit's RTL and flow, at the tree stage, 60 registers lie beyond 46.9 ps of the mean at the slow corner (the scatter's sent records, 59.5 ps early) and none at the typical corner, every port register within 44.3 ps and every clock pin at most 46.9 ps of slew (run 027's `tU4`; 434 up to +151.6 ps before commit c0c0946, `tU`): **miss** until routed. After the fences, at the tree stage (placement estimate, slow corner): every register within 60.7 ps of the mean, 4 beyond 46.9 ps (the core reset synchronizer, two of them `core_rst_n` port registers at +60.5 ps), clock pins at most 39.3 ps slow and 29.1 ps typical, with clock gates copied for each 60 um part of their registers; not yet routed. With this commit's RTL and tree hooks the ungated tree holds 2,247 registers (1,031 before) and 315 registers lie beyond 46.9 ps of the mean, up to +82.7 ps (the register block), at the tree stage; the tiles' registers lie within 79 ps of it; in run 026 (`tL2`, this commit's RTL) 57 registers lie beyond 46.9 ps (the coefficient-write registers placed in the south strip, up to +95.8 ps), every port register within 33.6 ps, the tiles' registers within 65 ps and every clock pin at most 36.8 ps at the slow corner, at the tree stage: **miss** | sign-off, run 013; `scripts/reports/clock_groups.py`, runs 017, 023, 025 (`tG`) and 026 (`tL2`) |
| top constraints | sign-off | lock, sdc, constrained, exceptions, crossings and corners pass | sign-off, run 013 |
| top equivalence and gate-level simulation | sign-off | equiv, rtl and gatesim pass | sign-off, run 013 |
| top IR drop, power, DRC | sign-off | static drop 8.28% on VDD and 12.58% on VSS against the top's 2.5% share (run 013): **miss**; with the grid of run 019 swapped into run 013's layout, sign-off's drop check reads 1.46% and 1.60%; power 558.7 mW on the workload (passes); DRC fails 18 of 21 rule items, most of them M4 to M6 spacing in the band: **miss** | sign-off, run 013; run 019 |
| function checks | pass | bench, coverage (at least 99.7% of lines and branches at both levels) and mutants pass at both levels | CI; sign-off, run 013; the frozen RTL's top in run 014 |

## Status

Closed:

* The specification, interface, integration notes and review table (`doc/`).
* The reference model, the table generator, the workloads and the cycle model, which gives the bench's sustained rate and conflict count exactly.
* The full-size RTL of both levels, frozen at commit 261a9e6 after the changes that runs 011 and 013 called for (run record 014): the scatter's entry and choice registers and a dispatch choice that the tiles' `in_ready` lines no longer enter, each tried in a top placement. Changed after the freeze only with a reason from a report: the tile's stages (run 021), and at the top the gather's select registers in each pair, the dispatch's run state at its last gate and its issue registers without a clock gate, the coefficient writes registered beside each pair, the owner banks' forwarding choice a cycle ahead and the box lengths copied beside each tile column (run 025); the lane queues' entry gates enabled by registers only, the scatter's place-0 select from its valid register and its accepted records without a clock gate, the dispatch's run state only at its last gates and through a register of its own, the head's record held in the lane queue, each lane's credit port and the export port with enable synchronizers of their own, the stall count and each tile column's reset registered (run 026). A pair now reaches its owner-bank write at edge 28 of 28, because the scatter's records follow its choice a cycle behind; a coefficient or box write lands one cycle later, while the engine is stopped; the run bit and the stall count act a cycle later, and the tiles leave reset a cycle after the top.
* The testbenches: twelve top runs and five tile runs, all passing; coverage and mutants pass at both levels; the four-state check passes. The top's workload and load_stopped runs check the conflict count exactly, the cycle model's figure in both. In load_stopped, groups of lanes of different sizes meet in every coefficient bank between idle cycles, so the 193 conflicts that the cycle model gives for it depend on each bank's round-robin pointer.
* Scan: chains stitched by clock branch and location at both levels, the tiles' 96 chains on the top's first scan ports, and the scan shift simulation through every chain of the routed tile and the routed top (run 013).
* The tile from RTL to GDS with every own check met, stage balance included (119.0 ps routed against 150 ps, run 021), and its sign-off open on one `tool:` row: setup, hold, clocks, static drop, slew, DRC, LVS, routing, equivalence, gate-level simulation and power pass (run 021, as in runs 012, 013 and 016 before the stage rebalance).
* `make signoff` from a clean checkout in one run, through both levels' GDS, views, sign-off in both modes and the own checks (run 013).

Open, each with its figure in `signoff/pending` where a sign-off run judged it:

* The top overflows global routing: 9,970 on the placed top with this commit's RTL and flow (run 027's `tU`). The south tiles stand mirrored, so each strip carries its four tiles' 117 record outputs each east to the scatter, 468 nets against about 450 horizontal tracks that an 11.88 um strip offers, and where those run out the router climbs over the tiles on M7 (run record 027). With the coefficient writes taken out of the south strip the placed top overflows by 3,428, none of it in that strip, but the writes then fill the band's cut at 184.1 um to 83%, which fails the floorplan check (run 027's `tV`, not kept). The overflow is mostly vertical in the south strip and over tile 6 at x = 200 to 350 um, where the coefficient-write registers stand together, their inputs come down the 4.5 um gap between tile columns 2 and 3 through long-wire repeaters, and 329 strip repeaters send their nets up across the tile row; on `tS` and `tT` timing-driven placement also drew the scatter between the owner banks' SRAMs, where the denser grid leaves six tracks a gcell (about 15,000 there alone), and without timing-driven mode that clears but the floorplan check fails at the band's cut (80% and 81%, `tS2` and `tU2`). With run 026's flow: 6,519 after the tree (run 026's `tM`), where the records leave the compact dispatch into the band's channels at x = 100 to 150 um and in the south strip below tile columns 2 and 3, where the coefficient writes' strip repeaters meet the outputs of tiles 6 and 7; the floorplan check passes again there (77% at the worst band cut), so the check and the router disagree at the dispatch's exit. Before: 1,605 after the tree in run 025 (`tE`), against 7,086 in run 024, 15,192 in run 022 and 77,743 in run 020. The floorplan fences the lane queues into the west region and the scatter, owner banks, export and ring node into the east region for global placement, keeps none of timing-driven placement's buffers, stands the owner pairs 32 um apart inside the east region and gives tile column 3's box lengths a repeater in the band. What is left lies in the south strip below tile column 1, at the east region's west edge beside the owner banks, and in the band where the records leave the dispatch. Fencing the dispatch into the band's west end kept its head registers together but sent every record out of it at one cut (7,585 and 48,341 on the placed top against 2,955), and was not kept (run 025). The project's floorplan check failed on run 025's placed tops at the band's cut at x = 184.1 um (81% of the tracks the band offers against its limit of 80%); with this commit it passes at 77% (run 026's `tM`), but the cut's unavoidable demand (the records of the lanes whose tiles lie east of it, the gather chain, the banks' addresses and the SRAM outputs of the pairs it passes) is about 80% of what it offers, so a small change in placement can fail it again (81% to 89% in run 026's `tH` and `tK`). The tree stage's hold repair inserts thousands of buffers, most of them at the lane queues' entry registers, whose inputs have a minimum delay of 0 at the mean clock arrival, so that 5% of derate on a 600 to 750 ps tree at both ends costs each such path about a tenth of the latency. The kit's delay cells cut the count but left more endpoints failing, and were not kept (run 024).
* The top's routed timing, clocks, slew, DRC, LVS and routing: not measured since run 013, which fails all of them; the detailed routes of runs 024 and 025 were of global routes without the stage's repair and were not signed off. The global-route stage's repair now runs to its end: on run 025's `tA` the setup repair ended at -345.3 ps after 2,300 iterations, and the hold repair then held at -133.3 ps on a scan input. On `tE` and `tF` the setup repair held at -307.2 ps (a lane queue's entry gate) and -339.0 ps (a dispatch head's record path from the lane queue's output select) and was stopped after about 1,660 iterations. After the tree, with this commit's RTL and flow, 476 endpoints fail (-71.9 ps, -6.3 ns, run 027's `tU`), worst at the tiles' `out_ready` from the scatter, the dispatch's head places, the owner sums and the owner SRAMs' inputs, and the lane queues' counts; after the tree the global route of `tU` overflows by 21,862 (M3 9,990), in the east region beside the owner banks, the south strip and the band's west end, and the global-route stage's repair was not taken to its end. With this commit's balance (`tU4`) the tree stage reads 379 failing endpoints, -79.3 ps and -3.9 ns, every port register within 44.3 ps of the mean. With run 026's commit 1,141 endpoints failed (-75.3 ns, `tM`): the clock gates whose enables the choices decide (the scatter's places, -324.3 ps; the lane queues' head records; the export's places), because a gate's clock comes about 200 ps before its registers' and neither smaller gate parts nor gates driving their branches' first buffers brought it nearer (run 026); the dispatch's choice into the lane queues' counts, credits and pointers and the banks' addresses; the scatter's grant into its sent records, bank pointers and ready registers; `step_done` from `export_ready` across the die; the tiles' `out_ready`. At global route the stage's setup repair ends at -283.3 ps (run 026's `tM`, 3,471 failing endpoints, -71.5 ns) and -310.0 ps (`tL2`), both held at a scatter place gate's enable; the hold repair that follows starts at -129.3 ps and -146.3 ps with about 260 ns of hold TNS, held at scan inputs (-129.3 ps and -110.9 ps after 300 and 730 of its iterations: chains are stitched by place before the clock's branches exist, so chain neighbours can hang on clock leaves about 90 ps apart), and was stopped unfinished on both. The classes left after the tree in run 025 were the clock's (the register block and the new ungated registers up to 83 ps after the mean; the tree stage's hooks also moved tiles and SRAMs away from their targets, by up to 250 ps against the coefficient SRAMs, which this commit's hooks no longer do), the scatter's first places and sent records (their choice reaches about 120 registers each through chains of a dozen repeaters), the lane queues' entry gates (a lane input has 35% of the period and the gate's clock comes early), the dispatch heads' gate enables, the tiles' `out_ready` from the scatter across the die, and the owner sums.
* The top's static drop: the grid of run 019 passes sign-off's check on run 013's layout, but no top built with it has been signed off.
* The top's size check has not been run against the new limit of 120,000 cells.
* Flat timing across both levels (`checks:flat_sta`) waits for a routed top.
* The random part of the tile's RTL comparison (a `tool:` row), tried again with signoff 1.6d in runs 021 and 026: the random runs start the flow's 33 register copies (all of them `u_table/t7_segment`) from values of their own, which gives 79 cycle-0 differences at `u_table.t8_c0`; with the copies merged into their originals the same layout gives 0. The proof now leaves 97 points to the random runs (2 in run 016). Declaring the copies in the RTL would take them out of the flow's hands.
* Mutants survive within the bars: in the tile (run 021: 30 of 30 and 19 of 20 caught, the three interpolation survivors of run 015 now caught by model-derived Coulomb-only and C6-only pairs), `tail_valid & in_valid` of the input skid queue with `in_valid` stuck at 0 (the term matters only when a record arrives while both skid places are full, which the `in_ready` rule never allows); at the top, the reset of tile 5's stage-enable register. It is not proved equivalent, since the proof takes the tile's reset as a free input. The reset of tile 3's output skid valid register, a survivor until run 025, is proved equivalent since each tile column's reset is registered at the top (run 026).

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: pipeline, arithmetic, flow control, sizes, floorplan, power grid, clocks and resets |
| `doc/interface.rst` | ports, scan ports, records, registers and the outcome wherever requests meet |
| `doc/integration.rst` | notes for chip integration: credits, loading, reload after scan, bump model, hand-off views |
| `doc/design_review.rst` | the review table: findings, fixes and the test or run that covers each |
| `runs/` | the run table `runs/runs.csv`, sign-off figures `runs/signoff.csv`, a record of each run that decided something, and layout pictures |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/pfe_tile_table_rom.sv` is generated by `model/pfe_tables.py`; `rtl/models/` holds the project's model of `fakeregfile_128x64` |
| `tb/` | the self-checking testbenches of the top (`quena_pfe_tb`) and of the tile (`pfe_tile_tb`) |
| `model/` | the bit-exact arithmetic, the table generator, the workloads and the flow-control cycle model |
| `tests/` | `tests/gen_cases.py` and the cases it generates, the four-state bench, and the scan check's own tests |
| `constraints/` | SDC by level; each level's file serves both modes (`func`, `shift`), and a second file holds the scan ports |
| `flow/` | OpenROAD-flow-scripts configurations and the project's hooks: clock-gate map, scan insertion and stitching, floorplans, power grids, the post-tree repair, tile and SRAM clocks, the scan enable tree, abstracts |
| `signoff/` | sign-off configurations, the open items in `signoff/pending`; `*.limits.toml` are the locked limits |
| `scripts/` | CI steps, the floorplan check, the four-state check, the scan shift simulation (`scripts/scan_shift/`), the own layout and timing checks (`scripts/checks/`) and reports that judge nothing (`scripts/reports/`: nets across the top's vertical cuts by source) |

## How to build and test

Test command: `bash scripts/ci.sh`

The tools are those installed on the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the project's sign-off command `signoff`, which the project needs and does not contain. `build/` holds every output and is never committed.

| command | what it does |
|---|---|
| `python3 model/pfe_arith.py --self-test` | checks the arithmetic model against floating-point physics, rounding, wrapping, saturation and restraints |
| `python3 model/pfe_cycle.py --report` | measures the sustained, drain and whole-step rates of the three workloads |
| `python3 tests/gen_cases.py` | regenerates the bench cases from the model |
| `signoff run signoff/pfe_tile.toml --only lock,design,bench,coverage,mutants` | the tile's function checks (the top's alike) |
| `make tile-final`, `make top-final` | each level from synthesis to GDS |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make signoff` | everything above from a clean checkout, then `signoff run --record` on the tile and the top, then `make checks` |
| `make checks` | the project's own checks on the final views (below) |

CI (`.ci/run`) runs `scripts/ci.sh`: the model's self-test, the generated cases against their generator, the four-state check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement, `signoff run --early` on the tile's placed database and on the top's synthesized netlist, and the floorplan check on the placed tile. It passed 10 of 10 steps in about 21 minutes (1,236 s) on a clean clone of commit fd9bcf1 with an empty HOME, beside a trial of the top on the same machine (and on 34e1d4d in 1,300 s); the commits after fd9bcf1 change the README, the review table and the run record only.

### The project's own checks

Each prints a `CHECK` line, fails on a miss or when it cannot run, and has been seen to fail on a bad input (`--self-test`, or `--break-chain` for the scan check).

| check | what it judges |
|---|---|
| `scripts/scan_shift/scan_shift.py LEVEL` | shifts a pattern through every chain of the gate-level netlist in Verilator, and holds the chains to 600 flops, one clock and no synchronizer |
| `scripts/four_state.sh` | no control output of the top is unknown after reset, in Icarus |
| `scripts/checks/flat_sta.py quena_pfe` | flat timing of both levels' final netlists and SPEF in OpenSTA, each tile copy by its path, both modes at the slow and fast corners |
| `scripts/checks/stage_slack.py pfe_tile` | the per-stage worst setup slack of the routed tile, within 150 ps across the internal stages |
| `scripts/checks/fanout.py pfe_tile` | at most 64 loads, through buffers, on each pipeline-enable and interpolation register |
| `scripts/checks/slvt_share.py LEVEL` | SLVT cells at most 32% of the cells |
| `scripts/checks/utilization.py pfe_tile` | logic cells over core area of the tile |
| `scripts/checks/channels.py quena_pfe` | top channels at most 12 um wide |
| `scripts/checks/clock_slew.py LEVEL` | clock-pin slew against the SDC's limit, which the SDC does not set (N/A) |

Figures in this file come from runs 012 to 027 on the commits named above; the README itself is of the commit that holds it.
