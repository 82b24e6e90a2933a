#!/usr/bin/env bash
# Power-up reset check
set -u -o pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

bench=tests/powerup/powerup_tb.sv
bad_patch=tests/cases/powerup_bad.patch
rtl=rtl
bad=0
limit=60
start=$SECONDS

# Power-up values of both_asserted, cfg_reset_stage and cfg_reset in bgs_clkrst
# The first is the state in which the divider used to stop before cfg_reset_stage was high.
starts=(
    "111111 0 1"
    "000000 0 0"
    "111111 1 1"
    "111111 1 0"
)

# Show the options
usage() {
    echo "usage: tests/powerup/run.sh [--bad] [--rtl DIR]"
    echo "  --bad      run on a copy of the RTL with $bad_patch applied and expect a failure"
    echo "  --rtl DIR  take the files that design.json lists under rtl/ from DIR instead"
}

# Give the seconds left, at least one
remaining() {
    local left=$((limit - (SECONDS - start)))
    echo $((left > 0 ? left : 1))
}

# Print the verdict and stop
verdict() {
    echo "powerup $1"
    if [[ $1 == PASS* ]]; then
        exit 0
    fi
    exit 1
}

# Read the options
while (($# > 0)); do
    case $1 in
        --bad) bad=1 ;;
        --rtl)
            (($# > 1)) || { usage; verdict "FAIL: --rtl needs a folder"; }
            rtl=${2%/}
            shift
            ;;
        -h | --help) usage; exit 0 ;;
        *) usage; verdict "FAIL: unknown option $1" ;;
    esac
    shift
done

# Check the tools
for tool in iverilog vvp python3 timeout patch; do
    command -v "$tool" >/dev/null || verdict "FAIL: missing tool $tool"
done
echo "tools: $(iverilog -V 2>&1 | head -n 1)"

# Prepare the output folder
out=build/powerup/clean
if ((bad)); then
    out=build/powerup/bad
fi
rm -rf "$out"
mkdir -p "$out" || verdict "FAIL: cannot create $out"

# Copy the RTL and break it on purpose
if ((bad)); then
    [[ -f $bad_patch ]] || verdict "FAIL: missing file $bad_patch"
    [[ -d $rtl ]] || verdict "FAIL: missing folder $rtl"
    mkdir -p "$out/tree/rtl"
    cp "$rtl"/* "$out/tree/rtl/" || verdict "FAIL: cannot copy $rtl"
    echo "applying $bad_patch to a copy of $rtl"
    if ! patch --batch --silent -p1 -d "$out/tree" <"$bad_patch"; then
        verdict "FAIL: $bad_patch does not apply"
    fi
    rtl=$out/tree/rtl
fi

# List the sources
if ! python3 - "$rtl" >"$out/sources.txt" <<'EOF'; then
import json
import sys

with open("design.json") as handle:
    design = json.load(handle)
for name in design["files"]:
    if name.startswith("rtl/"):
        name = sys.argv[1] + name[3:]
    print(name)
EOF
    verdict "FAIL: cannot read the file list of design.json"
fi
mapfile -t sources <"$out/sources.txt"
models=(tb/models/*.v)
for file in "$bench" "${sources[@]}" "${models[@]}"; do
    [[ -f $file ]] || verdict "FAIL: missing file $file"
done
echo "sources: ${#sources[@]} RTL files from $rtl, ${#models[@]} macro models"

# Build
# Icarus cannot narrow the sensitivity of an always_* process to a constant select and says
# so with a "sorry" that changes no result. Any other "sorry" marks a construct it does not
# simulate as written.
echo "building with iverilog -g2012"
timeout "$(remaining)" \
    iverilog -g2012 -o "$out/powerup.vvp" -s powerup_tb "$bench" "${sources[@]}" "${models[@]}" \
    >"$out/build.log" 2>&1
status=$?
if ((status == 124)); then
    verdict "FAIL: build timed out"
fi
if ((status != 0)); then
    grep -v 'constant selects in always_\* processes' "$out/build.log" | head -n 20
    verdict "FAIL: build error, see $out/build.log"
fi
if grep -v 'constant selects in always_\* processes' "$out/build.log" | grep -q 'sorry:'; then
    grep -v 'constant selects in always_\* processes' "$out/build.log" | grep 'sorry:' | head -n 20
    verdict "FAIL: construct not supported by Icarus, see $out/build.log"
fi

# Simulate each start state
failed=()
for state in "${starts[@]}"; do
    read -r both_asserted cfg_reset_stage cfg_reset <<<"$state"
    name=${both_asserted}_${cfg_reset_stage}_${cfg_reset}
    echo "running vvp from start $name"
    timeout "$(remaining)" vvp -n "$out/powerup.vvp" +both_asserted="$both_asserted" \
        +cfg_reset_stage="$cfg_reset_stage" +cfg_reset="$cfg_reset" 2>&1 | tee "$out/$name.log"
    status=${PIPESTATUS[0]}
    if ((status == 124)); then
        verdict "FAIL: simulation timed out after $limit s in all"
    fi
    if ((status != 0)); then
        verdict "FAIL: simulation from start $name exited with $status"
    fi
    summary=$(grep -E '^POWERUP (PASS|FAIL):' "$out/$name.log" | tail -n 1)
    [[ -n $summary ]] || verdict "FAIL: simulation from start $name ended without a verdict"
    if [[ $summary == "POWERUP FAIL"* ]]; then
        failed+=("$name")
    fi
done
echo "finished in $((SECONDS - start)) s"

# Judge the runs
if ((bad)); then
    if ((${#failed[@]} > 0)); then
        verdict "PASS: the broken copy failed as expected, from start ${failed[*]}"
    fi
    verdict "FAIL: the broken copy passed from all ${#starts[@]} start states"
fi
if ((${#failed[@]} > 0)); then
    verdict "FAIL: ${#failed[@]} of ${#starts[@]} start states failed (${failed[*]})"
fi
verdict "PASS: CTRL written and read back from all ${#starts[@]} start states"
