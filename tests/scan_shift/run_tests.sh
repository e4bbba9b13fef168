#!/bin/bash
# Scan shift check on the small netlists
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
check="python3 $root/scripts/scan_shift/scan_shift.py"
work=$root/build/scan_shift/tests
mkdir -p "$work"
passed=0
failed=0

tile="--report $here/pfe_tile_chains.txt --package $here/pfe_pkg.sv"
top="--report $here/quena_pfe_chains.txt --tile-report $here/pfe_tile_chains.txt --package $here/pfe_pkg.sv"

# Run one case and compare its exit status with the expected one
expect() {
    local status=$1 name=$2
    shift 2
    echo "== $name"
    "$@" > "$work/$name.log" 2>&1
    local result=$?
    grep -E "FAIL|^\[.*\]     |PASS" "$work/$name.log" | sed 's/^/   /'
    if { [ "$status" = pass ] && [ $result -eq 0 ]; } || { [ "$status" = fail ] && [ $result -eq 1 ]; }; then
        echo "   ok: exit $result as expected"
        passed=$((passed + 1))
    else
        echo "   FAILED: exit $result, expected the check to $status (log $work/$name.log)"
        failed=$((failed + 1))
    fi
}

# Write a top whose ring chain takes one core_clk flop
sed 's/\\u_ring\/slot\[1\]$_DFF_P_  (.CLK(ring_net)/\\u_ring\/slot[1]$_DFF_P_  (.CLK(core_net)/' \
    "$here/quena_pfe.v" > "$work/mixed_clocks.v"
if cmp -s "$here/quena_pfe.v" "$work/mixed_clocks.v"; then
    echo "could not write the mixed-clock netlist"
    exit 1
fi

# Write a tile whose chain 0 holds 601 flops, with a matching report
python3 - "$work" <<'GENERATE'
import sys
work = sys.argv[1]
lengths = [601, 1]
cells, report, wires = [], [], []
for chain, length in enumerate(lengths):
    previous = f"scan_in[{chain}]"
    for stage in range(length):
        name = f"u_long/chain{chain}_stage[{stage}]$_DFF_P_"
        net = f"chain{chain}_q{stage}"
        wires.append(f" wire {net};")
        cells.append(f" SDFHx1_ASAP7_75t_R \\{name}  (.CLK(core_clk), .QN({net}), .D(1'b0), .SE(scan_en), .SI({previous}));")
        report.append(f"{chain} core_clk {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}")
        previous = net
    cells.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
ports = " input core_clk;\n input scan_en;\n input [1:0] scan_in;\n output [1:0] scan_out;"
with open(f"{work}/long_tile.v", "w") as handle:
    handle.write("module pfe_tile (core_clk, scan_en, scan_in, scan_out);\n" + ports + "\n"
                 + "\n".join(wires + cells) + "\nendmodule\n")
with open(f"{work}/long_tile_chains.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
GENERATE

# Write a tile with a copy of a chained flop, as register cloning leaves it, and one whose copy does not shift
python3 - "$here/pfe_tile.v" "$work" <<'GENERATE'
import sys
source, work = sys.argv[1], sys.argv[2]
text = open(source).read()
original = " SDFHx1_ASAP7_75t_R \\u_control/count[0]$_DFF_P_  (.CLK(gated_clk),"
if original not in text or " wire stage0;" not in text:
    sys.exit("the tile fixture lacks count[0] or its wire")
for name, enable in (("shadow_tile.v", "enable_net"), ("stuck_shadow_tile.v", "1'b0")):
    copy = (" SDFHx1_ASAP7_75t_R \\u_control/count[0]$_DFF_P__clone1  (.CLK(gated_clk),\n"
            f"    .QN(stage0_clone1),\n    .D(logic0),\n    .SE({enable}),\n    .SI(scan_in[0]));\n")
    changed = text.replace(" wire stage0;", " wire stage0;\n wire stage0_clone1;", 1).replace(original, copy + original, 1)
    open(f"{work}/{name}", "w").write(changed)
GENERATE

expect pass tile $check pfe_tile "$here/pfe_tile.v" $tile --work "$work/tile"
expect pass tile_shadow $check pfe_tile "$work/shadow_tile.v" $tile --work "$work/shadow"
expect fail tile_stuck_shadow $check pfe_tile "$work/stuck_shadow_tile.v" $tile --work "$work/stuck_shadow"
expect pass top $check quena_pfe "$here/quena_pfe.v" "$here/pfe_tile.v" $top --work "$work/top"
expect pass top_icarus $check quena_pfe "$here/quena_pfe.v" "$here/pfe_tile.v" $top --full --simulator icarus \
    --work "$work/top_icarus"
expect fail tile_cut $check pfe_tile "$here/pfe_tile.v" $tile --break-chain 0 --break-mode cut \
    --work "$work/tile_cut"
expect fail top_tile_swap $check quena_pfe "$here/quena_pfe.v" "$here/pfe_tile.v" $top --break-chain 2 \
    --break-mode swap --work "$work/top_tile_swap"
expect fail top_enable $check quena_pfe "$here/quena_pfe.v" "$here/pfe_tile.v" $top --break-chain 5 \
    --break-mode enable --work "$work/top_enable"
expect fail mixed_clocks $check quena_pfe "$work/mixed_clocks.v" "$here/pfe_tile.v" $top --work "$work/mixed"
expect fail long_chain $check pfe_tile "$work/long_tile.v" --report "$work/long_tile_chains.txt" \
    --package "$here/pfe_pkg.sv" --work "$work/long"
expect fail missing_netlist $check pfe_tile "$work/no_such_netlist.v" $tile --work "$work/missing"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
