#!/usr/bin/env bash
# Survivor 16 in the channel loop of group 2
set -u -o pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

patch_file=tests/cases/survivor16_mutant.patch
limit=3600
start=$SECONDS
sources=(rtl/bgs_group.sv rtl/bgs_group_staging.sv rtl/bgs_group_mac.sv rtl/bgs_clock_gate.sv rtl/bgs_sched.sv)

# Show the options
usage() {
    echo "usage: tests/equiv/survivor16_loop.sh [--patch FILE]"
    echo "  --patch FILE  compare rtl/bgs_sched.sv with a copy changed by FILE"
    echo "                (default $patch_file)"
}

# Print the verdict and stop
verdict() {
    echo "survivor16_loop $1"
    if [[ $1 == PASS* ]]; then
        exit 0
    fi
    exit 1
}

# Give the seconds left, at least one
remaining() {
    local left=$((limit - (SECONDS - start)))
    echo $((left > 0 ? left : 1))
}

# Read the options
while (($# > 0)); do
    case $1 in
        --patch)
            (($# > 1)) || { usage; verdict "FAIL: --patch needs a file"; }
            patch_file=$2
            shift
            ;;
        -h | --help) usage; exit 0 ;;
        *) usage; verdict "FAIL: unknown option $1" ;;
    esac
    shift
done

# Check the tools and inputs
for tool in yosys sby yosys-abc yosys-smtbmc yices-smt2 patch timeout; do
    command -v "$tool" >/dev/null || verdict "FAIL: missing tool $tool"
done
echo "tools: $(yosys -V), $(sby --version 2>&1 | head -n 1)"
for file in "${sources[@]}" tests/equiv/survivor16_loop.sby tests/equiv/survivor16_loop_miter.sv \
    tests/equiv/gated_flop.v tests/equiv/gated_units.sh "$patch_file"; do
    [[ -f $file ]] || verdict "FAIL: missing file $file"
done

source tests/equiv/gated_units.sh

# Prepare the output folder
out=build/equiv/survivor16_loop_$(basename "$patch_file" .patch)
rm -rf "$out"
mkdir -p "$out/tree/rtl" || verdict "FAIL: cannot create $out"
cp "${sources[@]}" "$out/" || verdict "FAIL: cannot copy the RTL"
cp tests/equiv/survivor16_loop.sby tests/equiv/survivor16_loop_miter.sv tests/equiv/gated_flop.v "$out/" \
    || verdict "FAIL: cannot copy the proof files"

# Build the changed scheduler under its own module name
cp rtl/bgs_sched.sv "$out/tree/rtl/" || verdict "FAIL: cannot copy rtl/bgs_sched.sv"
echo "applying $patch_file to a copy of rtl/bgs_sched.sv"
if ! patch --batch --silent -p1 -d "$out/tree" <"$patch_file"; then
    verdict "FAIL: $patch_file does not apply"
fi
if [[ -n $(find "$out/tree" -type f ! -path "$out/tree/rtl/bgs_sched.sv") ]]; then
    verdict "FAIL: $patch_file changes more than rtl/bgs_sched.sv"
fi
if cmp -s rtl/bgs_sched.sv "$out/tree/rtl/bgs_sched.sv"; then
    verdict "FAIL: $patch_file changes nothing"
fi
sed 's/^module bgs_sched (/module bgs_sched_mutant (/' "$out/tree/rtl/bgs_sched.sv" >"$out/bgs_sched_mutant.sv"
if [[ $(grep -c '^module bgs_sched_mutant (' "$out/bgs_sched_mutant.sv") != 1 ]]; then
    verdict "FAIL: cannot rename the module of the changed copy"
fi

# Build the netlists with and without the invariants
read_files="${sources[*]#rtl/} bgs_sched_mutant.sv survivor16_loop_miter.sv"
echo "elaborating both loops"
prepare_netlist "$out" proof survivor16_loop_miter \
    "read_slang -DINVARIANTS --top survivor16_loop_miter $read_files" u_original_group u_mutant_group \
    || verdict "FAIL: netlist with invariants not built"
prepare_netlist "$out" plain survivor16_loop_miter \
    "read_slang --top survivor16_loop_miter $read_files" u_original_group u_mutant_group \
    || verdict "FAIL: netlist without invariants not built"

# Run one task of the proof and print its status
run_task() {
    local task=$1
    echo "running task $task"
    (cd "$out" && timeout "$(remaining)" sby -f survivor16_loop.sby "$task" >"$task.log" 2>&1)
    local status=$?
    local done_line
    done_line=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$out/$task.log" | tail -n 1)
    if ((status == 124)) || [[ -z $done_line ]]; then
        echo "$task: no result after $((SECONDS - start)) s, see $out/$task.log"
        task_status=TIMEOUT
        return
    fi
    task_status=$(sed -E 's/.*DONE \(([A-Z]+).*/\1/' <<<"$done_line")
    grep -E 'summary: (engine_|successful|counterexample|  failed)' "$out/$task.log" \
        | sed -E 's/^SBY [0-9:]+ \[[^]]*\] summary: /  /'
    echo "$task: $task_status after $((SECONDS - start)) s"
}

# Prove the loops' outputs equal by k-induction
run_task ports
ports_status=$task_status

# Look for a counterexample from reset when the induction did not close
difference=""
if [[ $ports_status != PASS ]]; then
    run_task search
    if [[ $task_status == FAIL ]]; then
        frame=$(grep -oE 'asserted in frame [0-9]+' "$out/search.log" | tail -n 1 | grep -oE '[0-9]+$')
        difference="outputs differ in cycle ${frame:-?} after power-up"
        echo "counterexample: trace in $out/survivor16_loop_search/engine_0/trace.vcd"
    fi
fi

# Reach the cases where the mutant's register matters
reach_status="not run"
if [[ $ports_status == PASS ]]; then
    run_task reach
    reach_status=$task_status
fi

echo "finished in $((SECONDS - start)) s"
if [[ -n $difference ]]; then
    verdict "FAIL: $difference"
fi
if [[ $ports_status != PASS ]]; then
    verdict "FAIL: outputs $ports_status, neither proven equal nor shown to differ within 40 cycles"
fi
if [[ $reach_status != PASS ]]; then
    verdict "FAIL: covers $reach_status, so the proof may be vacuous"
fi
verdict "PASS: bgs_group with bgs_sched equals bgs_group with the copy changed by $patch_file at every output but ca_ck"
