# Quena-PFE

Quena-PFE is the pair-force engine of a membrane-simulation accelerator. It takes bead pairs on eight 128-bit lanes from the neighbour-list unit, reads the Lennard-Jones and Coulomb coefficients of each pair from 16 coefficient banks, computes the pair force in one of eight hardened force tiles (`pfe_tile`) and adds it into eight owner banks, which you read out through the export port at the end of a step. The top level is `quena_pfe`, with 16 `fakeram7_256x34` and 16 `fakeregfile_128x64` macros, on ASAP7 at 1.0667 GHz (937.5 ps) at the slow corner (SS, 0.63 V, 100 C).

![Routed top of run 037, this commit's RTL (cells by unit, macros grey; its global-route stage repaired setup only, hold is unrepaired and it is not signed off): lane queues (red, west), the band with the gather and the coefficient banks between the tile rows, scatter (pink), owner banks (purple) and export (cyan) in the east region](runs/quena_pfe_routed_037.png)

The design is **not signed off**. The tile is built to GDS and signed off OPEN on one `tool:` row (run 021, and again with the same figures in run 033). The top of this commit's RTL is routed to GDS with one router violation (run 037; 456 overflowed edges in its global route), with its global-route stage's setup repair only, so its hold is not repaired; a partial sign-off run on it (`SIGNOFF FAIL`: 10 checks pass) failed the grid check (10,046 supply pins of clock buffers on no net, a tree-stage fault mended since in the flow but not yet rebuilt) and left slack and electrical open. No top has been signed off in full since run 013, and no release run exists. `make signoff` ran once from a clean checkout through both levels (run 013, commit 138c73b): the tile ended OPEN on the same row and the top failed on routing, timing, clocks, slew, drop, DRC and LVS. The run records in `runs/` give the closure work since, class by class.

Run 028 found the cause of the top's overflow where run 027 had read it as the strips' capacity: repair puts a long net's repeaters on its Steiner tree across the tiles, and legalization pushed them into the 4.5 um gaps between tile columns, hundreds to a gap. Each tile output is now cut at a repeater at its strip's east end, every cell on a tile row moves to the row's edge before legalization, and the owner pairs stand back to back with their pins facing out. The placed top overflows by 640 edges (9,970 in run 027) and by 3,873 after the tree (21,862), most of it beside owner banks 1 and 5 (run 028's `tZ4`); with the owner banks' register files clocked 40 ps ahead of their registers, 3,055 after the tree (run 029's `tA`). Run 029 measured what global routing gives M2 across the band, and the floorplan check, which counts M2 in full since, passes on that placed top (74%).

Run 029 also read timing on the global route's own parasitics: there the clock reaches the registers about 200 ps later than the tree stage estimates, and on the worst path the launch clock comes 221 ps after the capture clock, because the route detours the tree's wires. The worst path reads -638.1 ps there against -93.5 ps on the tree stage's estimate, and the global-route stage's hold repair (21,246 failing endpoints) does not converge. Clock nets on M5 to M7 or M6 to M7 narrowed that departure but raised the overflow, and balancing the register groups on the route itself (`CLOCK_BALANCE_ROUTE`, off in the flow) took the route's worst slack to -532.2 ps and -91.2 ns while still leaving a register 207 ps from the mean (run 029's `tC`). Run 030 found the cause of that departure: routed alone, the clock nets arrive within -57.8 to +18.9 ps of the tree stage's estimate, so the estimate is right and the full route's detours are not; the tree's root chain stands in the band's west end, whose horizontal tracks are full, and one of its nets takes 225 um of guides for pins 90 um apart. None of the global router's commands tried keeps a clock routed ahead of the signals, so the congestion itself is what remains. Run 030 also moved the east owner column 28.08 um lower than the west one, so that each SRAM's pins face a gap of the other column: after the tree the quick global route overflows by 708 edges (3,026 in run 029's `tA` with the clock on M4 to M7, as the flow routes it), 2 of them between the owner columns (1,292), and the route's parasitics read -603.2 ps and -87.0 ns (-638.1 ps and -116.3 ns).

Run 031 found that the route, not only its detours, costs the time: it put the longest nets on M2 and M3, whose resistance is three to four times M6's, so single wires of about 120 um took 300 to 400 ps. The global-route stage now routes its critical nets by layer resistance, and reads the constraints again on the route, so that the port budgets count from the route's own mean clock arrival, as sign-off counts them. After the tree the quick route of `F2` then reads -262.7 ps and -53.9 ns with 231 endpoints failing hold at the slow corner (-603.2 ps, -89.4 ns and 1,763), on the same overflow (662 edges). In the flow's global-route stage on `F2` the setup repair ends at -74.4 ps with 222 endpoints inside its 15 ps margin (-327.7 ps and 352 in run 030), held at tile 7's coefficient input; its hold repair starts with 8,550 endpoints, most of them lane entries at the fast corner, and was stopped unconverged. Run 032 balanced the register groups again on that route's own parasitics, which left the registers up to 402 ps from their mean and the route at -395.0 ps with 2,663 failing endpoints, so the option stays off; the global-route stage with its setup repair only ends in 22 minutes at -74.4 ps with 122 endpoints failing setup and 6,354 failing hold, and in this OpenROAD a detailed route after a repair routes the whole design again, so no ECO stage was added.

Run 033 mended the register ring under resets: the ring node takes no word and drops its request from the fall of `ring_rst_n`, the request's fields have no reset, and the register block performs nothing from the fall of `core_rst_n` until 24 core cycles after its reset ends, so that a response never changes while the node can still capture it. Both levels were then built again from a clean build folder. The top went through its clock tree (-49.0 ps after the tree stage's setup repair, hold -60.5 ps left after 795 hold buffers, on placement estimates) and its global route (504 overflowed edges); the global-route stage then crashed in OpenSTA's arrival search as its setup repair started. Run 034 took that stage through with the tree stage's SDC written without the port budgets' reference pins, and run 035 found that a session which loads any SDC written with those pins stops in the same search, so the global-route stage writes its SDC without them too and the final report reads the project's constraints again. The detailed route of run 034's global route did not converge within this session's time: 1,946 violations after its iteration 12, when it was stopped, nearly all of them in two spots beside owner bank 1's register file where cells cover about 80% of the area (2,207 of 2,452 after iteration 10). Run 036 found why: global placement counts a fenced region's macros as taken only when they belong to its group, so it spread 8,079 cells over the east region's register files and legalization piled them against their edges. The fence now holds its macros too; after the tree 19 of the east region's 8 um bins are covered over 70% (66 in run 034), and the global-route stage ends at setup -121.4 ps, -7.53 ns and 222 failing endpoints, hold unrepaired at -137.2 ps and 7,098 endpoints, with 456 overflowed edges. Its detailed route converged in 1 h 44 min to one violation, an M6 short at tile 2's `scan_out[2]` pin (run 037).

## Targets and results

Each row names the run that gave its figure; `runs/` holds each run's record and commit. Runs 012 and 021 are the tile's builds and sign-off (run 021 is this commit's tile), run 013 is `make signoff` of commit 138c73b in one run, and runs 025 to 032 are trials of the top on run 024's floorplan, as changed since, and run 021's tile views. Run 030's `F2` is the RTL before the register ring's mend, with this commit's floorplan and flow through the tree stage, run 031's `G` the global-route stage on it, and run 032's `H` the same stage with its setup repair only (`GLOBAL_ROUTE_HOLD_REPAIR = 0`, now the default). Run 033 is this commit's RTL and floorplan through the tree stage and global routing, run 034 the global-route stage on its tree-stage database, run 035 the detailed route of that stage's database, run 036 this commit's floorplan and flow through the global-route stage on run 033's synthesis, and run 037 that database's detailed route, GDS and a partial sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate, membrane workload | at least 6.0 pairs a cycle | 6.75 pairs a cycle (drain 1,051 cycles, whole step 5.69) | top bench run workload, CI of this commit |
| tile input port to output port | at most 18 cycles | 18 cycles | tile bench run stream |
| lane port to owner-bank write | at most 28 cycles | 28 edges | top pipeline as built (plan, Pipeline) |
| tile sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; rtl's random runs open as a `tool:` row | sign-off, run 021 |
| tile setup, routed, SS, 5% OCV | not negative | +37.5 ps | sign-off, run 021 |
| tile hold, routed, FF | not negative | +6.0 ps | sign-off, run 021 |
| tile clock skew, latency | sign-off's clocks check | 33.0 ps skew, 281 ps latency: passes | sign-off, run 021 |
| tile DRC, LVS, routing | clean | 0 DRC, LVS traced, 0 router violations | sign-off, run 021 |
| tile static IR drop | 0.5% share of 3% | 0.37% | sign-off, run 021 |
| tile slew | Liberty's and the SDC's limit | met | sign-off, run 021 |
| tile utilization | 58% at RTL freeze | 62.4% at global placement, 66.7% routed (58.0% and 63.1% in run 016, before the stage rebalance) | `scripts/checks/utilization.py`, run 021 |
| stage balance | every internal stage within 150 ps | spread 119.0 ps routed (T13 178.2 ps to T6 297.1 ps), table in `doc/tile_stage_slack.rst` | `scripts/checks/stage_slack.py`, run 021 |
| fanout of enable and interpolation registers | at most 64 loads | 58 through buffers, with 33 register copies made by placement | `scripts/checks/fanout.py`, run 021 |
| SLVT share | at most 32% of cells | tile 31.6%, top 16.1% | `scripts/checks/slvt_share.py`, runs 021 and 013 |
| scan chains | at most 600 flops, domains apart, every chain shifts | tile 12 chains shift on the routed netlist (run 021); top 124 chains shift on the routed netlists of run 013; this commit's top has 132 scan ports and 20,454 `core_clk` scan flops in 35 chains of at most 585, ordered by clock leaf after the tree (not routed) | scan shift check, runs 021 and 013; stitching log of run 027 |
| tile power, stream workload | none | 36.5 mW | sign-off, run 021 |
| top size of its own | locked 120,000 | 60,829 cells in run 013; about 72,500 at synthesis with the gather chain, not yet judged by sign-off | sign-off, run 013; synthesis of run 020 |
| top channels | at most 12 um | 32.02 um between owner pairs, one above the other (20.95 um from the tile array to the west owner column, 17.13 um between the owner columns; 11.95 um at most elsewhere): **miss** | `scripts/checks/channels.py`, run 033 |
| top outline | at most 159,350 um2 | 533.79 by 292.68 um, 156,230 um2, not yet judged by sign-off | floorplan, run 022 |
| tile outline | 9,886 to 10,290 um2 | 100.44 by 100.44 um, 10,088 um2: passes | sign-off, run 016 |
| floorplan check, placed top | every cut at most 80% of its offered tracks | band 74% at the cut at 184.1 um, with M2 counted as global routing gives it (86% with M2 at half); run 014's placed top fails at 85% to 93% | `scripts/check_floorplan.py`, run 030's `F2`, run 029 |
| top global routing | no overflow | 433 in the first route and 456 after the setup repair in the global-route stage of run 036 (514 and 699 in run 034; 504 in run 033); 573 on the placed top, 708 after the tree (`F2`): **miss**, about 360 of it in the band's west end and 230 in the south strip (3,026 after the tree in run 029's `tA`; 21,862 in run 027's `tU`) | global-route stage, run 036; quick global route, run 030 |
| top routing | clean | this commit's RTL: 1 router violation, an M6 short at tile 2's `scan_out[2]` pin, after the detailed route of run 036's global route converged (run 037); 1,946 router violations after iteration 12 of the detailed route of run 034's global route, stopped unconverged, nearly all of them beside owner bank 1's register file (run 035); before the register ring's mend, 1 router violation (an M6 short at tile 7) after the detailed route converged in 1 h 31 min, on a global route whose stage repaired setup only: **miss**; run 013: 38,045, 38 of 42 rules and 691 LVS shorts | detailed route, runs 037, 035 and 032's `H`; sign-off, run 013 |
| top setup, SS | not negative | this commit, routed: -158.1 ps and 425 failing endpoints at sign-off, `u_registers/coeff_write_bank[1]` to the gather's bank 13 write strobe, and `lane_credit[7]` -8.2 ps (run 037); -121.4 ps at the end of the global-route stage's setup repair (222 failing endpoints, -7.53 ns; hold unrepaired, 7,098 failing endpoints, -137.2 ps), run 036; before the register ring's mend: -88.6 ps at the tree stage (237 failing endpoints, -5.1 ns, placement estimate, the dispatch's issue records); -603.2 ps on the same database's global-route parasitics (1,140 failing endpoints, -87.0 ns, the gather's write strobes and the dispatch's issue records); -262.7 ps on that route's parasitics with the critical nets routed by layer resistance (1,041 failing endpoints, -53.9 ns); -74.4 ps at the end of the global-route stage's setup repair (222 endpoints inside its 15 ps margin); -144.8 ps routed, on extracted parasitics, with the stage's setup repair only (343 failing endpoints, -9.53 ns; hold -119.4 ps, 6,816 endpoints failing at the fast corner); routed -807.5 ps in run 013: **miss** | sign-off, run 037; run 030's `F2`, run 031's `ra` and `G`, run 032's `H`; sign-off, run 013 |
| top hold, routed | not negative | this commit, hold unrepaired at global route: -169.0 ps at SS (1,935 failing endpoints), -153.0 ps at FF (7,307) at sign-off (run 037); run 013: -214.6 ps at SS and -193.8 ps at FF on owner SRAM write data and a gather scan input: **miss** | sign-off, runs 037 and 013 |
| top clocks and electrical | sign-off | this commit: port skew 121.4 ps at SS against 46.9 ps, 719 of 6,623 port registers over (the dispatch's issue records latest); 1,220 pins over the slew limit at SS (worst 0.697 ns on a gather repair wire), 1 over its capacitance limit (run 037); grid check: 10,046 clock buffers' supply pins on no net, mended in the flow at commit 8a49d2f and not yet rebuilt: **miss**; run 013: port skew 103 ps against 47 ps, 987 pins over the slew limit: **miss**; at the tree stage of run 027 every port register lies within 44.3 ps of the mean and 60 registers lie beyond 46.9 ps | sign-off, runs 037 and 013; `scripts/reports/clock_groups.py`, run 027's `tU4` |
| top constraints | sign-off | lock, sdc, constrained, exceptions, crossings and corners pass | sign-off, run 013 |
| top equivalence and gate-level simulation | sign-off | equiv, rtl and gatesim pass | sign-off, run 013 |
| top IR drop, power, DRC | sign-off | static drop 8.28% on VDD and 12.58% on VSS (run 013): **miss**; with run 019's grid in run 013's layout 1.46% and 1.60%; power 558.7 mW on the workload; DRC 18 of 21 rule items fail: **miss** | sign-off, run 013; run 019 |
| function checks | pass | bench, coverage (at least 99.7% of lines and branches) and mutants pass at both levels | CI of this commit |

## Status

Closed:

* The specification, interface, integration notes and review table (`doc/`).
* The reference model, the table generator, the workloads and the cycle model, which gives the bench's sustained rate and conflict count exactly.
* The full-size RTL of both levels, frozen at commit 261a9e6 and changed since only with a reason from a report (run records 021 and 025 to 027). A pair reaches its owner-bank write at edge 28 of 28.
* The testbenches: twelve top runs and five tile runs pass, among them `ring_reset` with the write whose header or data word reaches the node after `ring_rst_n` falls, and `reset_min`, which puts core, ring and both resets at their minimum lengths into every core cycle and ring cycle of a transaction (142 points) and checks each transaction's status, read value and the registers written against the interface's section Resets; coverage and mutants pass at both levels; the four-state check passes.
* The top bench's handshake assertions (nothing performed while the core domain is in reset, the response steady from the acknowledge's rise until the request has been seen low, the request's fields steady while the core can see the request) and its run `power_up_request` (the node powers up holding an open write; `CONTROL` and `COEFF_HIGH` are read after both resets). They read internal signals, which sign-off's bench may not do and its mutant builds do not keep (a sign-off extra bench with `RTL_PROBES` failed to build in the mutants check: `dut.u_registers` not found), so they stand behind the define `RTL_PROBES` and the CI step `probes` runs them (`scripts/probes.sh`, runs `reset_min`, `ring_reset` and `power_up_request`). They pass on this commit and fail on the RTL of commit ebb9486, before the register ring's mend (all three runs: a performance in reset, request fields changed while the core could see the request, `CONTROL` and `COEFF_HIGH` holding the open write). A minimum-length core reset may end before the node sees it, so `reset_min` allows status 10 there and never requires it.
* Scan at both levels, with the scan shift simulation through every chain of the routed tile and the routed top of run 013.
* The tile from RTL to GDS with every own check met, and its sign-off open on one `tool:` row (run 021, the same in run 033).
* The register ring under resets in the RTL (run 033): no word taken and no request raised or performed while either side's reset is asserted, and no request field or response changed while the other side can still see its qualifier. The four-state check runs on the synthesized top as well and fails on the netlist before that change (5,494 unknown samples after a power-up that releases `core_rst_n` first).

Open, each with its figure in `signoff/pending` where a sign-off run judged it:

* The top with this commit's RTL is routed (run 037: one M6 short at tile 2's `scan_out[2]` pin) but not signed off: hold is unrepaired (-169.0 ps at SS, -153.0 ps at FF, 7,307 failing endpoints at FF), setup misses by 158.1 ps, port skew reaches 121.4 ps against 46.9 ps, 1,220 pins exceed the slew limit, and its grid check fails on 10,046 supply pins of do-not-touch clock buffers that `global_connect` skipped; the tree stage now connects them before marking the buffers (commit 8a49d2f), which needs the tree stage and everything after it built again. DRC, LVS, drop, power, equivalence and gate-level simulation were not run on it. There is no ECO stage yet. Before run 036, the global-route stage crashed in OpenSTA's arrival search as the setup repair started (run 033). A session that loads an SDC written with the port budgets' reference pins stops in that search (run 035: `ORD-2018` after a route of `5_1_grt.odb` with its own `5_1_grt.sdc`, and no stop with the same file stripped of them); whether the written pin names or the second read of the constraints triggers it was not separated. The tree and global-route stages now write their SDC without reference pins, and each stage that loads one reads the project's constraints again before it times anything. On run 033's tree-stage database the global-route stage ends at setup -196.9 ps, -9.92 ns and 237 failing endpoints, hold unrepaired at -172.3 ps and 7,357 endpoints, with 699 overflowed edges (run 034). Its detailed route did not converge: 67,056 violations after iteration 0 and 1,946 after iteration 12 (run 032's `H` had 35 after iteration 5), 2,207 of the 2,452 after iteration 10 in two spots on either side of owner bank 1's register file, where the scatter's, the owner bank's and the export's cells cover 79% and 80% of the area; it was stopped in iteration 13, after 3 h 47 min, and wrote no database (run 035, `runs/quena_pfe_grt_035.png`). Those spots came from global placement, which counted none of the east region's register files as taken, so legalization piled the cells over them against their edges; with the macros in the fence's group the spots are covered 60% and 70% after the tree, and the global-route stage ends at setup -121.4 ps, -7.53 ns and 222 failing endpoints, hold unrepaired at -137.2 ps and 7,098, with 456 overflowed edges (run 036, `runs/quena_pfe_grt_036.png`). Its detailed route is not yet recorded.
* The lane entries' window at the top's ports: on a fresh global route of run 034's database, 5,895 lane-entry endpoints fail hold at the fast corner (worst -71.1 ps), 1,598 at the slow one, and 242 fail setup at the slow corner (worst -37.5 ps), so the window that the ports' budgets leave (65% of the period outside, none at hold) is missed at both ends; the cause was not read (run 035).
* Top channels: the owner pairs stand 32.02 um apart one above the other, the tile array 20.95 um from the west owner column and the owner columns 17.13 um apart, against 12 um (`checks:channels`).
* The top's global routing: 708 overflowed edges after the tree (run 030's `F2`), about 360 of them in the band's west end (the gather's and the dispatch's nets) and 230 in the south strip (the tiles' records); the east region holds 26 since the east owner column stands lower.
* The top's timing: -88.6 ps and -5.1 ns at the tree stage (run 030's `F2`). On the global route's parasitics it read -603.2 ps and -87.0 ns, since the route put the longest nets on M2 and M3 and detoured the tree's wires around the band's west end; with the critical nets routed by layer resistance, -262.7 ps and -53.9 ns (run 031's `ra`). The global-route stage (its design repair left out, since it took about 80 minutes) ends its setup repair at -74.4 ps with 222 endpoints inside its margin, held at tile 7's coefficient input, and its hold repair starts with 8,550 endpoints (6,219 of them lane entries at the fast corner) and does not converge at its pace (run 031's `G`). Balanced again on the route, the registers lay up to 402 ps from their mean (run 032's `bor`); with setup repair only, the stage ends at -74.4 ps, -2.62 ns and 122 failing endpoints, with 6,354 endpoints failing hold and 641 pins over their slew limit (run 032's `H`). Most of that hold is the lane entries at the fast corner: their clock comes 75 ps after the port budgets' reference register at the fast corner and 68 ps before it at the slow one, since the two hang on trees of different build and the tree stage balances at the slow corner only, so the hold repair has about 41 ps of setup slack to work in and trades buffers in and out (run 032).
* The top's routing: run 032's `H` routes in detail to one violation, an M6 short at tile 7, on a global route whose stage repaired setup only; routed it reads -144.8 ps at the slow corner and fails hold at 6,816 endpoints at the fast one.
* The top's sign-off: clocks, slew, drop, DRC, LVS, flat timing (`checks:flat_sta`) and its size check not measured since run 013.
* The random part of the tile's RTL comparison (a `tool:` row): the random runs start the flow's 33 register copies from values of their own, which gives 79 cycle-0 differences at `u_table.t8_c0`; with the copies merged into their originals the same layout gives 0 (run 021); run 029 tried it again under signoff 1.6d, with the same 79.
* Mutants survive within the bars: in the tile, `tail_valid & in_valid` of the input skid queue with `in_valid` stuck at 0; at the top, the reset of tile 5's stage-enable register.
* The floorplan freeze, `make views` on a real build and the release run.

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

CI (`.ci/run`) runs `scripts/ci.sh`: the model's self-test, the generated cases against their generator, the four-state check on the RTL, the top bench with `RTL_PROBES` (`scripts/probes.sh`), `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow through global placement, `signoff run --early` on the tile's placed database and on the top's synthesized netlist, the floorplan check on the placed tile, and the four-state check on the top's synthesized netlist. It passed 12 of 12 steps in about 24 minutes (23 min 54 s) on a clean clone of commit f0dc8ad with an empty HOME, beside a sign-off run of the top on the same machine; the commit after it changes the README and a run record only.

### The project's own checks

Each prints a verdict line (`CHECK`, or `FOUR-STATE` and `PROBES` for those two scripts), fails on a miss or when it cannot run, and has been seen to fail on a bad input (`--self-test`, `--break-chain` for the scan check, `--inject` or an old netlist for the four-state check, `--rtl` with an old RTL for the probes).

| check | what it judges |
|---|---|
| `scripts/scan_shift/scan_shift.py LEVEL` | shifts a pattern through every chain of the gate-level netlist in Verilator, and holds the chains to 600 flops, one clock and no synchronizer |
| `scripts/probes.sh [--rtl DIR]` | the top bench built with `RTL_PROBES` in Verilator: runs `reset_min`, `ring_reset` and `power_up_request` with the register handshake's internal assertions; fails on the RTL of commit ebb9486 (`--rtl`) |
| `scripts/four_state.sh [--netlist F]` | no control output of the top is unknown after reset, in Icarus, on the RTL or on the synthesized top (with the tile's RTL), after power-ups that release either reset first |
| `scripts/checks/flat_sta.py quena_pfe` | flat timing of both levels' final netlists and SPEF in OpenSTA, each tile copy by its path, both modes at the slow and fast corners |
| `scripts/checks/stage_slack.py pfe_tile` | the per-stage worst setup slack of the routed tile, within 150 ps across the internal stages |
| `scripts/checks/fanout.py pfe_tile` | at most 64 loads, through buffers, on each pipeline-enable and interpolation register |
| `scripts/checks/slvt_share.py LEVEL` | SLVT cells at most 32% of the cells |
| `scripts/checks/utilization.py pfe_tile` | logic cells over core area of the tile |
| `scripts/checks/channels.py quena_pfe` | every gap between facing edges of two hard blocks, and between a tile row and the core's north or south edge, at most 12 um wide |
| `scripts/checks/clock_slew.py LEVEL` | clock-pin slew against the SDC's limit, which the SDC does not set (N/A) |

Figures in this file come from the runs named in each row, on the commits that their records name; runs 036 and 037 are of this commit's RTL and floorplan with the flow of commit 6755f37, before the tree stage's supply fix of commit 8a49d2f.
