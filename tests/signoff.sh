#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -u -o pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/signoff_all
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named check and count it
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 3 "$out/$name.log"
}

# Pass on SIGNOFF PASS only, under the release bars. An open verdict, with every miss pending,
# still counts as a miss.
verdict() {
    local log=$1
    shift
    "$@" | tee "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS( |$)'
}

# The command, partition first, since the top's levels check reads the partition's run
check signoff_channel verdict "$out/signoff_channel.txt" signoff run signoff/bgs_channel.toml --release
check signoff_top verdict "$out/signoff_top.txt" signoff run signoff/bgs_top.toml --release

# Own checks on the routed databases
check xcheck tests/xcheck/run.sh
check powerup tests/powerup/run.sh
check scan_channel tests/scan/run.sh bgs_channel --odb build/bgs_channel_eco/6_final.odb
check scan_top tests/scan/run.sh bgs_top --odb build/bgs_top_eco/6_final.odb --channel-odb build/bgs_channel_eco/6_final.odb
check scan_inputs_channel tests/scan/inputs.sh build/bgs_channel_eco/6_final.odb
check scan_inputs_top tests/scan/inputs.sh build/bgs_top_eco/6_final.odb
check flat_timing python3 scripts/flat_timing.py --top-signoff build/signoff/bgs_top \
    --channel-signoff build/signoff/bgs_channel --out build/flat/final
# Hand-off views from the routed levels and their read-back against the sign-off runs
check views make views
check views_readback_channel tests/views/readback.sh bgs_channel
check views_readback_top tests/views/readback.sh bgs_top
for figure in slvt utilization channels power; do
    check figure_$figure python3 scripts/block_figures.py $figure
done

echo
if ((failed > 0)); then
    echo "failed checks: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
