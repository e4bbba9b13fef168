#!/bin/sh
# Four-state simulation of quena_pfe in Icarus

out=${FOUR_STATE_OUT:-build/four_state}
driver=tests/four_state_tb.sv
kit_ram="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x34.v"
plusargs=""
cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "four_state: $1"
    echo "FOUR-STATE FAIL"
    exit 1
}

# Leave export_ready unknown with --inject, to see the check fail
case "$1" in
    "") ;;
    --inject) plusargs="+unknown_export_ready" ;;
    *) fail "unknown option $1" ;;
esac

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

# Read the design's file list
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "cannot read the file list from design.json"
[ -n "$files" ] || fail "design.json lists no files"

# Compile the design and testbench
echo "four_state: compiling $(echo $files | wc -w) design files with iverilog -g2012"
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb rtl/models/fakeregfile_128x64.sv \
    "$out/fakeram7_256x34.v" $files "$driver" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/four_state.vvp" ]; then
    grep -i "error" "$out/compile.log" | head -20
    fail "the compile failed (see $out/compile.log)"
fi

# Run the simulation
echo "four_state: running${plusargs:+ with $plusargs}"
rm -f "$out/run.status"
{ vvp -n "$out/four_state.vvp" $plusargs 2>&1; echo $? > "$out/run.status"; } | tee "$out/run.log" | sed 's/^/  /'
status=$(cat "$out/run.status" 2>/dev/null || echo missing)
if [ "$status" != 0 ]; then
    fail "vvp exited with status $status"
fi
if grep -q "^FAIL\|FOUR-STATE FAIL" "$out/run.log"; then
    fail "the run reported failures"
fi
grep -q "^FOUR-STATE PASS" "$out/run.log" || fail "the run ended without a verdict"
echo "FOUR-STATE PASS"
