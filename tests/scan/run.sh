#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail
cd "$(dirname "$0")/../.."
root=$PWD
scripts=tests/scan

usage() {
    echo "usage: tests/scan/run.sh bgs_channel|bgs_top [--odb FILE] [--channel-odb FILE] [--bad] [--seed N] [--timeout SECONDS]"
    exit 2
}

fail() {
    echo "scan: $*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

(($# >= 1)) || usage
block=$1
shift
case $block in
    bgs_channel | bgs_top) ;;
    *) usage ;;
esac
odb=build/$block/6_final.odb
channel_odb=build/bgs_channel_eco/6_final.odb
bad=0
seed=1
timeout=3600
while (($# > 0)); do
    case $1 in
        --odb) (($# >= 2)) || usage; odb=$2; shift 2 ;;
        --channel-odb) (($# >= 2)) || usage; channel_odb=$2; shift 2 ;;
        --bad) bad=1; shift ;;
        --seed) (($# >= 2)) || usage; seed=$2; shift 2 ;;
        --timeout) (($# >= 2)) || usage; timeout=$2; shift 2 ;;
        *) usage ;;
    esac
done

# Pin the thread counts
export OMP_NUM_THREADS=1
threads=1

# Check the inputs
for tool in openroad iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $odb ]] || fail "no database $odb"
chain_list=$(dirname "$odb")/scan_chains.txt
[[ -f $chain_list ]] || fail "no chain list $chain_list next to $odb"
[[ $chain_list -nt $odb ]] && echo "scan: note $chain_list is newer than $odb"
if [[ $block == bgs_top ]]; then
    [[ -f $channel_odb ]] || fail "no partition database $channel_odb (give it with --channel-odb)"
    channel_chain_list=$(dirname "$channel_odb")/scan_chains.txt
    [[ -f $channel_chain_list ]] || fail "no chain list $channel_chain_list next to $channel_odb"
    [[ $channel_chain_list -nt $channel_odb ]] &&
        echo "scan: note $channel_chain_list is newer than $channel_odb"
fi
models=(tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_32x46.v)
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "no memory model $model"
done

# Write one netlist from a database, broken by a bad case if one is given
write_netlist() {
    local database=$1 netlist=$2 edit=$3 list=$4 log=$5
    echo "scan: writing $netlist from $database${edit:+ with $edit}"
    rm -f "$netlist"
    if ! SCAN_ODB=$database SCAN_NETLIST=$netlist SCAN_CASE=$edit SCAN_CHAINS=$list \
        openroad -no_init -no_splash -threads $threads -exit $scripts/netlist.tcl >"$log" 2>&1; then
        tail -n 20 "$log"
        return 1
    fi
    grep '^Edit:' "$log"
    if grep -q '^\[ERROR' "$log" || ! grep -q '^Netlist: wrote' "$log" || [[ ! -s $netlist ]]; then
        tail -n 20 "$log"
        return 1
    fi
}

# Simulate one netlist set in a work folder; the verdict line ends the log
simulate() {
    local work=$1 edit=$2
    local netlists=("$work/$block.v")
    local chain_specs=()
    local defines=()
    mkdir -p "$work"
    rm -f "$work/sim.log" "$work/shift.vvp"

    # Take the chain lists once, since the flow may rewrite them during the run
    local chains=$work/scan_chains.txt
    cp "$chain_list" "$chains" || return 1
    if [[ $block == bgs_top ]]; then
        local channel_chains=$work/channel_scan_chains.txt
        cp "$channel_chain_list" "$channel_chains" || return 1
    fi

    write_netlist "$odb" "$work/$block.v" "$edit" "$chains" "$work/netlist.log" ||
        { echo "scan: writing the netlist failed, see $work/netlist.log"; return 1; }
    if [[ $block == bgs_top ]]; then
        write_netlist "$channel_odb" "$work/bgs_channel.v" "" "$channel_chains" "$work/channel_netlist.log" ||
            { echo "scan: writing the partition netlist failed"; return 1; }
        netlists+=("$work/bgs_channel.v")
        for partition in 0 1 2 3; do
            chain_specs+=(--chains "$((4 * partition)):u_ch$partition:$channel_chains")
        done
        chain_specs+=(--chains "16::$chains")
        defines+=(-DBGS_TOP)
    else
        chain_specs+=(--chains "0::$chains")
    fi

    echo "scan: building the cell models"
    python3 $scripts/cells.py --out "$work/cells.v" $(printf -- '--model %s ' "${models[@]}") \
        "${netlists[@]}" || return 1
    python3 $scripts/chains.py --out "$work/chains.svh" "${chain_specs[@]}" || return 1

    echo "scan: compiling with Icarus Verilog"
    local start=$SECONDS
    if ! iverilog -g2012 -o "$work/shift.vvp" -s shift_tb -I "$work" "${defines[@]}" \
        "$work/cells.v" "${models[@]}" "${netlists[@]}" $scripts/shift_tb.sv >"$work/compile.log" 2>&1; then
        tail -n 20 "$work/compile.log"
        echo "scan: compile failed, see $work/compile.log"
        return 1
    fi
    echo "scan: compiled in $((SECONDS - start)) s"

    echo "scan: shifting (log in $work/sim.log)"
    start=$SECONDS
    timeout "$timeout" vvp -n "$work/shift.vvp" +seed=$seed 2>&1 | tee "$work/sim.log" |
        grep --line-buffered -E '^(shift|FAIL|SHIFT)'
    local status=${PIPESTATUS[0]}
    echo "scan: simulation ran $((SECONDS - start)) s"
    if ((status == 124)); then
        echo "scan: the simulation timed out after $timeout s"
        return 1
    elif ((status != 0)); then
        echo "scan: vvp exited with $status"
        return 1
    fi
    grep -Eq '^SHIFT (PASS|FAIL)' "$work/sim.log" || { echo "scan: the testbench gave no verdict"; return 1; }
}

if ((bad == 0)); then
    work=build/scansim/$block
    simulate "$work" "" || fail "$block did not simulate"
    grep -q '^SHIFT PASS' "$work/sim.log" || fail "$block failed the shift check"
    echo "SCAN SHIFT PASS: $block from $odb"
    exit 0
fi

# Run every bad case of the block and expect exactly its listed failures
cases=(tests/cases/scan_${block}*.tcl)
[[ -f ${cases[0]} ]] || fail "no bad case tests/cases/scan_${block}*.tcl"
caught=0
for edit in "${cases[@]}"; do
    name=$(basename "$edit" .tcl)
    work=build/scansim/$name
    echo "scan: bad case $edit"
    expected=$(sed -n 's/^# expect: //p' "$edit" | sort)
    [[ -n $expected ]] || fail "$edit lists no expected failure"
    simulate "$work" "$root/$edit" || fail "bad case $name did not simulate"
    found=$(grep '^FAIL ' "$work/sim.log" | sort)
    if ! grep -q '^SHIFT FAIL' "$work/sim.log"; then
        fail "bad case $name passed the shift check"
    fi
    if [[ $found != "$expected" ]]; then
        echo "scan: expected:"
        echo "$expected"
        echo "scan: found:"
        echo "$found"
        fail "bad case $name failed otherwise than listed"
    fi
    echo "scan: bad case $name failed as listed ($(echo "$found" | wc -l) failures)"
    caught=$((caught + 1))
done
echo "SCAN SHIFT PASS: the check failed on all $caught bad cases of $block as listed"
