#!/usr/bin/env bash
# Hold rule proof of group 2
set -u -o pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

patch_file=""
without=""
limit=3000
start=$SECONDS
sources=(rtl/bgs_group.sv rtl/bgs_group_staging.sv rtl/bgs_group_mac.sv rtl/bgs_clock_gate.sv rtl/bgs_sched.sv)

# Show the options
usage() {
    echo "usage: tests/equiv/hold_rule.sh [--patch FILE] [--without credits|lanes]"
    echo "  --patch FILE  prove the rule on a copy of the RTL changed by FILE"
    echo "  --without credits|lanes"
    echo "                drop the credit rule of the descriptors or the lane word rule"
}

# Print the verdict and stop
verdict() {
    echo "hold_rule $1"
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
        --without)
            [[ ${2:-} == credits || ${2:-} == lanes ]] || { usage; verdict "FAIL: --without needs credits or lanes"; }
            without=$2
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
for file in "${sources[@]}" tests/equiv/hold_rule.sby tests/equiv/hold_rule_harness.sv \
    tests/equiv/gated_flop.v tests/equiv/gated_units.sh ${patch_file:+"$patch_file"}; do
    [[ -f $file ]] || verdict "FAIL: missing file $file"
done

source tests/equiv/gated_units.sh

# Prepare the output folder
name=hold_rule
if [[ -n $patch_file ]]; then
    name=${name}_$(basename "$patch_file" .patch)
fi
if [[ -n $without ]]; then
    name=${name}_without_$without
fi
out=build/equiv/$name
rm -rf "$out"
mkdir -p "$out/tree/rtl" || verdict "FAIL: cannot create $out"
cp "${sources[@]}" "$out/tree/rtl/" || verdict "FAIL: cannot copy the RTL"
cp tests/equiv/hold_rule.sby tests/equiv/hold_rule_harness.sv tests/equiv/gated_flop.v "$out/" \
    || verdict "FAIL: cannot copy the proof files"

# Apply the patch to the copy
if [[ -n $patch_file ]]; then
    echo "applying $patch_file to a copy of the RTL"
    patch --batch --silent -p1 -d "$out/tree" <"$patch_file" \
        || verdict "FAIL: $patch_file does not apply"
    changed=0
    for file in "${sources[@]}"; do
        cmp -s "$file" "$out/tree/$file" || changed=1
    done
    ((changed)) || verdict "FAIL: $patch_file changes nothing"
fi

# Build the netlists with and without the invariants
read_files="${sources[*]/#/tree/} hold_rule_harness.sv"
defines=""
if [[ -n $without ]]; then
    defines="-DWITHOUT_${without^^}"
    echo "dropping the assumption on $without"
fi
echo "elaborating the unit and the scheduler"
prepare_netlist "$out" proof hold_rule_harness \
    "read_slang -DINVARIANTS $defines --top hold_rule_harness $read_files" u_group \
    || verdict "FAIL: netlist with invariants not built"
prepare_netlist "$out" plain hold_rule_harness \
    "read_slang $defines --top hold_rule_harness $read_files" u_group \
    || verdict "FAIL: netlist without invariants not built"

# Run one task of the proof and print its status
run_task() {
    local task=$1
    echo "running task $task"
    (cd "$out" && timeout "$(remaining)" sby -f hold_rule.sby "$task" >"$task.log" 2>&1)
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

# Prove the rule and the invariants by k-induction
run_task prove
prove_status=$task_status

# Look for a counterexample from reset when the induction did not close
difference=""
if [[ $prove_status != PASS ]]; then
    run_task search
    if [[ $task_status == FAIL ]]; then
        frame=$(grep -oE 'asserted in frame [0-9]+' "$out/search.log" | tail -n 1 | grep -oE '[0-9]+$')
        difference="the rule breaks in cycle ${frame:-?} after power-up"
        echo "counterexample: trace in $out/hold_rule_search/engine_0/trace.vcd"
    fi
fi

# Reach the cases that the rule constrains
reach_status="not run"
if [[ $prove_status == PASS ]]; then
    run_task reach
    reach_status=$task_status
fi

echo "finished in $((SECONDS - start)) s"
if [[ -n $difference ]]; then
    verdict "FAIL: $difference"
fi
if [[ $prove_status != PASS ]]; then
    verdict "FAIL: rule $prove_status, neither proven nor broken within 40 cycles"
fi
if [[ $reach_status != PASS ]]; then
    verdict "FAIL: covers $reach_status, so the proof may be vacuous"
fi
verdict "PASS: group 2's act_bank keeps the hold rule with bgs_group driving bgs_sched${patch_file:+, changed by $patch_file}${without:+, without the rule on $without}"
