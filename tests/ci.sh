#!/usr/bin/env bash
# Integration checks
set -u -o pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
        tail -n 3 "$out/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
        tail -n 40 "$out/$name.log"
    fi
}

# Check a signoff report's verdict line
verdict() {
    local log=$1
    shift
    "$@" | tee "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step lock signoff lock
step model python3 -m pytest -q model
step cases python3 model/gen_cases.py --check
step xcheck tests/xcheck/run.sh
step xcheck_bad_input tests/xcheck/run.sh --bad
step powerup tests/powerup/run.sh
step powerup_bad_input tests/powerup/run.sh --bad
step function_top verdict "$out/function_top.txt" signoff run signoff/bgs_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top
step function_channel verdict "$out/function_channel.txt" signoff run signoff/bgs_channel.toml --only lock,design,bench --out build/signoff/ci_channel
step coverage_top verdict "$out/coverage_top.txt" signoff run signoff/bgs_top.toml --only coverage --out build/signoff/ci_coverage_top
step coverage_channel verdict "$out/coverage_channel.txt" signoff run signoff/bgs_channel.toml --only coverage --out build/signoff/ci_coverage_channel
step flow make ci-flow
step early_channel verdict "$out/early_channel.txt" signoff run signoff/bgs_channel.toml --early build/bgs_channel/3_3_place_gp.odb
step early_top verdict "$out/early_top.txt" signoff run signoff/bgs_top.toml --early build/bgs_top/1_synth.v
step scan_shift tests/scan/run.sh bgs_channel --odb build/bgs_channel/3_3_place_gp.odb
step scan_shift_bad_input tests/scan/run.sh bgs_channel --odb build/bgs_channel/3_3_place_gp.odb --bad
step scan_inputs tests/scan/inputs.sh build/bgs_channel/3_3_place_gp.odb
step scan_inputs_bad_input tests/scan/inputs.sh --bad build/bgs_channel/3_3_place_gp.odb
step floorplan python3 tests/check_floorplan.py
step floorplan_bad_input python3 tests/check_floorplan.py --expect-fail tests/cases/floorplan_bad

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
