#!/bin/sh
# The top bench built with RTL_PROBES, in Verilator
#
# RTL_PROBES adds the register handshake's internal assertions (nothing performed while the core domain is
# in reset, the response steady from the acknowledge's rise until the request has been seen low, the
# request's fields steady while the core can see the request) and the run power_up_request, which sets the
# node's request at power-up. They read RTL signals inside the design, which sign-off's bench may not do
# and which its mutant builds do not keep, so this step runs them. It passes when each run's last line is
# BENCH PASS, with no BENCH FAIL, error or failed assertion, and the build says that the assertions were
# evaluated. --rtl DIR takes the design's sources from DIR in place of rtl/.

runs="+test=reset_min +seed=6|+test=ring_reset +seed=5|+test=power_up_request +seed=7"
period_ns=0.9375
rtl=rtl

fail() {
    echo "probes: $1"
    echo "PROBES FAIL"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)
            [ $# -ge 2 ] || fail "--rtl needs a folder"
            case "$2" in
                /*) rtl=$2 ;;
                *) rtl=$(pwd)/$2 ;;
            esac
            shift
            ;;
        *) fail "unknown option $1" ;;
    esac
    shift
done
cd "$(dirname "$0")/.." || exit 1
out=${PROBES_OUT:-build/probes}
kit_ram="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram7_256x34.v"

command -v verilator > /dev/null || fail "verilator is not installed"
[ -f "$kit_ram" ] || fail "the kit's RAM model $kit_ram is missing"
[ -d "$rtl" ] || fail "no sources in $rtl"
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"

# The kit's RAM model with a plain write and without its specify block, as the four-state check takes it
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_ram" > "$out/fakeram7_256x34.v" || fail "cannot copy the RAM model"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram7_256x34.v" || fail "the RAM model's write was not found"

# The design's files in design.json's order, from the chosen folder
files=$(python3 -c '
import json, sys
for f in json.load(open("design.json"))["files"]:
    print(f.replace("rtl/", sys.argv[1] + "/", 1) if f.startswith("rtl/") else f)
' "$rtl") || fail "cannot read design.json"
for f in $files; do
    [ -f "$f" ] || fail "missing source $f"
done

echo "probes: building the bench with RTL_PROBES from $rtl"
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DRTL_PROBES -j 8 --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module quena_pfe_tb -o bench -Itb -I"$rtl" \
    "$out/fakeram7_256x34.v" rtl/models/fakeregfile_128x64.sv $files tb/quena_pfe_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "the bench does not build"; }

failed=0
count=0
IFS='|'
for run in $runs; do
    count=$((count + 1))
    log="$out/run$count.log"
    IFS=' '
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1
    status=$?
    IFS='|'
    verdict=pass
    [ "$status" -eq 0 ] || verdict="exit status $status"
    grep -q 'internal handshake assertions: evaluated (RTL_PROBES)' "$log" || verdict="assertions not evaluated"
    if grep -q 'BENCH FAIL\|%Error\|Assertion failed\|\$error' "$log"; then
        verdict="failures in the log"
    fi
    [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] || [ "$verdict" != pass ] || verdict="last line is not BENCH PASS"
    if [ "$verdict" = pass ]; then
        echo "probes: $run: pass ($(grep -c '^ *ok:' "$log") checks)"
    else
        failed=$((failed + 1))
        echo "probes: $run: FAIL, $verdict; last lines of $log:"
        grep -i 'fail\|error\|assert' "$log" | head -n 10
    fi
done
IFS=' '
[ "$count" -eq 3 ] || fail "ran $count of 3 runs"
[ "$failed" -eq 0 ] || fail "$failed of $count runs failed"
echo "PROBES PASS"
