#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/ci
mkdir -p "$out"

# Run one step and count it
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - started)) s; last lines of $out/$name.log:"
        tail -n 40 "$out/$name.log"
    fi
}

# Check the tools
for tool in signoff verilator yosys openroad iverilog python3 klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        exit 1
    fi
done
export TMPDIR=/tmp

# Check the reference model
step model_self_test python3 model/pfe_arith.py --self-test
step case_files bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'

# Watch the control outputs for unknowns after reset
step four_state bash scripts/four_state.sh

# Run the top bench with its internal handshake assertions, which sign-off's bench may not read
step probes bash scripts/probes.sh

# Sign off the function of both levels
step tile_function signoff run signoff/pfe_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_tile_function
step top_function signoff run signoff/quena_pfe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_top_function

# Place the tile through global placement with the flow's own stops
step tile_gpl make tile-gpl NUM_CORES=8
step tile_early signoff run signoff/pfe_tile.toml --early build/pfe_tile/results/asap7/pfe_tile/base/3_3_place_gp.odb -j 8 --out build/ci/signoff_tile_early
step tile_floorplan_check python3 scripts/check_floorplan.py pfe_tile --odb build/pfe_tile/results/asap7/pfe_tile/base/3_3_place_gp.odb

# Synthesize the top, watch its netlist for unknowns and judge its constraints
step top_synth make top-synth NUM_CORES=8
step four_state_netlist bash scripts/four_state.sh --netlist build/quena_pfe/results/asap7/quena_pfe/base/1_2_yosys.v
step top_early signoff run signoff/quena_pfe.toml --early build/quena_pfe/results/asap7/quena_pfe/base/1_2_yosys.v -j 8 --out build/ci/signoff_top_early

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
