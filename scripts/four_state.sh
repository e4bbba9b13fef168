#!/bin/sh
# Four-state simulation of quena_pfe in Icarus

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
kit_ram="$kit/verilog/fakeram7_256x34.v"
kit_cells="$kit/verilog/stdcell"
driver=tests/four_state_tb.sv
orders="ring_first core_first"
plusargs=""
netlist=""

fail() {
    echo "four_state: $1"
    echo "FOUR-STATE FAIL"
    exit 1
}

# Read the options
# Leave export_ready unknown with --inject, to see the check fail
while [ $# -gt 0 ]; do
    case "$1" in
        --inject) plusargs="+unknown_export_ready" ;;
        --netlist)
            [ $# -ge 2 ] || fail "--netlist needs a file"
            case "$2" in
                /*) netlist=$2 ;;
                *) netlist=$(pwd)/$2 ;;
            esac
            shift
            ;;
        *) fail "unknown option $1" ;;
    esac
    shift
done
cd "$(dirname "$0")/.." || exit 1
if [ -n "$netlist" ]; then
    out=${FOUR_STATE_OUT:-build/four_state_netlist}
else
    out=${FOUR_STATE_OUT:-build/four_state}
fi

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$kit_ram" ] || fail "the kit's RAM model $kit_ram is missing"
mkdir -p "$out" || fail "cannot create $out"

# Copy the kit's RAM model without its specify block and with a plain write
# The kit model ORs a write into the old word and carries timing checks that Icarus does not need.
echo "four_state: preparing $out/fakeram7_256x34.v from the kit"
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_ram" > "$out/fakeram7_256x34.v" || fail "cannot copy the RAM model"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram7_256x34.v" || fail "the RAM model's write was not found"
if grep -q 'specify\|(mem\[addr_in\])' "$out/fakeram7_256x34.v"; then
    fail "the RAM model still has a specify block or an ORed write"
fi
models="rtl/models/fakeregfile_128x64.sv $out/fakeram7_256x34.v"

if [ -z "$netlist" ]; then

    # Read the design's file list
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
        || fail "cannot read the file list from design.json"
    [ -n "$files" ] || fail "design.json lists no files"
    echo "four_state: RTL of quena_pfe, $(echo $files | wc -w) design files"
else

    # Check the netlist
    [ -s "$netlist" ] || fail "the netlist $netlist is missing or empty"
    grep -q '^module quena_pfe\b' "$netlist" || fail "$netlist does not define quena_pfe"
    if grep -n '^[[:space:]]*initial\b\|\$deposit\|^[[:space:]]*reg\b.*=' "$netlist" | head -5 | grep .; then
        fail "the netlist sets a start value, which would hide an unknown"
    fi

    # Fill the black box pfe_tile with the tile's RTL
    if grep -q '^module pfe_tile\b' "$netlist"; then
        fail "the netlist defines pfe_tile, which the top's synthesis leaves a black box"
    fi
    grep -q '^[[:space:]]*pfe_tile ' "$netlist" || fail "the netlist has no pfe_tile instance"
    files=$(python3 -c "import json; print(' '.join(json.load(open('designs/pfe_tile.json'))['files']))") \
        || fail "cannot read the tile's file list from designs/pfe_tile.json"
    [ -n "$files" ] || fail "designs/pfe_tile.json lists no files"
    echo "four_state: netlist $netlist, with the RTL of pfe_tile ($(echo $files | wc -w) files)"
    files="$files $netlist"

    # Copy the kit's cell models once for each threshold voltage
    # The kit has RVT models only, and the LVT and SLVT copies differ in the cell names alone. The copies leave
    # out the specify blocks, whose timing checks drive the delayed pins, and give the functions the pins instead.
    ls "$kit_cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "the kit's cell models in $kit_cells are missing"
    mkdir -p "$out/cells" || fail "cannot create $out/cells"
    : > "$out/cells/cells_R.v" || fail "cannot write $out/cells/cells_R.v"
    for kit_file in "$kit_cells"/asap7sc7p5t_*_RVT_*.v; do
        sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
            -e '/^[[:space:]]*wire delayed_/d' \
            -e 's/delayed_//g' \
            "$kit_file" >> "$out/cells/cells_R.v" || fail "cannot copy $kit_file"
    done
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells/cells_R.v" > "$out/cells/cells_$flavour.v" \
            || fail "cannot write the $flavour cell models"
    done
    for flavour in R L SL; do
        cells="$out/cells/cells_$flavour.v"
        grep -q "^module DFFHQNx1_ASAP7_75t_$flavour\b" "$cells" || fail "$cells has no DFFHQNx1 model"
        if grep -q 'specify\|delayed_' "$cells"; then
            fail "$cells still has a specify block or a delayed pin"
        fi
        if grep -n '^[[:space:]]*initial\b\|\$deposit' "$cells" | head -5 | grep .; then
            fail "$cells sets a start value, which would hide an unknown"
        fi
        models="$models $cells"
    done
    echo "four_state: models of $(grep -c '^module' "$out/cells/cells_R.v") cells at each of R, L and SL in $out/cells"
fi

# Keep the driver from setting values inside the design
if grep -n '\$deposit\|^[[:space:]]*force\b' "$driver" | grep .; then
    fail "$driver deposits or forces a value"
fi

# Compile the design and testbench
echo "four_state: compiling with iverilog -g2012"
started=$(date +%s)
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $models $files "$driver" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/four_state.vvp" ]; then
    grep -i "error" "$out/compile.log" | head -20
    fail "the compile failed (see $out/compile.log)"
fi
echo "four_state: compiled in $(( $(date +%s) - started )) s"

# Run both power-up orders side by side
# Line buffering lets each run's progress show while it runs.
line_buffered=""
command -v stdbuf > /dev/null && line_buffered="stdbuf -oL"
echo "four_state: running ${orders}${plusargs:+ with $plusargs}"
started=$(date +%s)
for order in $orders; do
    arguments=$plusargs
    [ "$order" = core_first ] && arguments="$arguments +core_first"
    rm -f "$out/run_$order.status" "$out/run_$order.log"
    { $line_buffered vvp -n "$out/four_state.vvp" $arguments 2>&1; echo $? > "$out/run_$order.status"; } \
        | tee "$out/run_$order.log" | sed -u "s/^/  $order: /" &
done
wait
echo "four_state: both orders ran in $(( $(date +%s) - started )) s"

# Judge each run
verdict=0
for order in $orders; do
    log="$out/run_$order.log"
    status=$(cat "$out/run_$order.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ]; then
        echo "four_state: $order: vvp exited with status $status"
        verdict=1
    elif grep -q "^FAIL\|FOUR-STATE FAIL" "$log"; then
        echo "four_state: $order: $(grep -m 1 "FOUR-STATE FAIL" "$log" || echo "FAIL lines in the log"), the first:"
        grep "^FAIL" "$log" | head -5 | sed 's/^/  /'
        grep "^unknown output:" "$log" | sed 's/^/  /'
        verdict=1
    elif ! grep -q "^FOUR-STATE PASS" "$log"; then
        echo "four_state: $order: the run ended without a verdict"
        verdict=1
    else
        echo "four_state: $order: passed"
    fi
done
[ $verdict -eq 0 ] || fail "a power-up order failed (see $out/run_*.log)"
echo "FOUR-STATE PASS"
