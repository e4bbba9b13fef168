# Scan shift check

The check simulates a level's gate-level netlist in scan mode and shifts a random pattern through every chain. With scan_en held at 1 and the clocks toggling, each bit must appear at the chain's scan_out exactly as many cycles later as the chain has flops. It must be inverted when the path holds an odd number of inversions. Every SDFH stage inverts, because the cell has only QN, so a chain of odd length delivers the pattern inverted.

The chains are traced from the netlist itself, from each scan_out back through buffers, inverters and SI pins to scan_in. The tracing gives each chain's flops, their order, their clock and the polarity. It is then compared with the flow's report (scan_chains.txt, lines `INDEX CLOCK INSTANCE`), and any difference fails the check.

## Running it

```
scripts/scan_shift/scan_shift.py pfe_tile [NETLIST]
scripts/scan_shift/scan_shift.py quena_pfe [NETLIST] [TILE_NETLIST]
```

The netlists default to `build/<level>/results/asap7/<level>/base/6_final.v`, and the reports to `build/<level>/reports/asap7/<level>/base/scan_chains.txt`. The port map is read from `rtl/pfe_pkg.sv`. The exit status is 0 only when every chain shifted correctly and every rule below held. A missing netlist, report or cell model, a simulator error or a time-out gives exit status 1. The check prints one line per chain and ends with a line such as `124 passed, 0 failed`. Its files go to `build/scan_shift/<level>/`.

| Option | Effect |
| --- | --- |
| `--report`, `--tile-report` | Read the flow's chain reports from other paths |
| `--package` | Read the port map from another package file |
| `--simulator icarus` | Use Icarus Verilog instead of Verilator |
| `--full`, `--cone` | Simulate the whole netlist, or only its scan cone |
| `--macro-stubs` | Replace the SRAM macros by black boxes written at run time |
| `--break-chain INDEX --break-mode cut\|swap\|enable` | Break one chain in a copy of the netlist first (see below) |
| `--timeout SECONDS` | Limit for the build and for the run, 600 by default |

## Rules

| Rule | Level |
| --- | --- |
| Each chain holds at most 600 flops | both |
| A chain's flops are all on one clock (core_clk, ring_clk on the top's last chain) | both |
| Each flop's SE and each clock gate's SE are driven by scan_en through buffers | both |
| Every scan flop is on a chain | both |
| Flops matching `u_core_reset/*`, `u_ring_reset/*`, `*/u_request_sync/*`, `*/u_acknowledge_sync/*` and `*/u_core_ready_sync/*` are plain flops, and each pattern matches at least one flop | top |
| Port 12t + c passes through u_tile\<t\> chain c and holds no top flop | top |

## What is simulated

The tile is simulated whole, which takes about 35 s. The top is simulated with the tile's netlist as module pfe_tile, so ports 0 to 95 shift through the real tile chains. To keep the top's build near 90 s, only its scan cone is simulated by default. That is the fan-in of every scan_out, with the D pins of scan flops and the ENA pins of clock gates tied low. Both are masked while scan_en is 1, and a flop whose SE is not at 1 then loads 0 and fails the shift. The SRAM macros lie outside the cone, so their models are not needed there. With `--full`, the whole top is built (about 4 minutes), with the kit's fakeram7_256x34 model and rtl/models/fakeregfile_128x64.sv.

The cell models are written at run time into `build/scan_shift/cells/` by Yosys from the ASAP7 Liberty files of the three threshold flavours. Yosys leaves out the clock gates, so the check writes their model (latch on the low phase, then AND), as well as empty modules for physical cells. The simulation has no delays. It shows connectivity, order, polarity and the clock-gate and enable function, not shift timing, which is covered by the hold checks of static timing analysis.

## Seeing it fail

`--break-chain INDEX` breaks the chain at its middle flop in a copy of the netlist, written next to the run's other files, and runs the whole check on the copy. The mode `cut` ties one SI low, `swap` swaps the SI connections of two neighbouring flops (the chain then skips a flop), and `enable` ties one SE low. For a top port from 0 to 95, the tile netlist is broken, so the chain fails in all eight tiles. `tests/scan_shift/run_tests.sh` runs small tile and top netlists that must pass and broken ones that must fail, in about 30 s.
