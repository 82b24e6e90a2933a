#!/usr/bin/env bash
# Hand-off views read-back
set -u -o pipefail
cd "$(dirname "$0")/../.."
root=$PWD
scripts=tests/views
export TMPDIR=${TMPDIR:-/tmp}

usage() {
    echo "usage: tests/views/readback.sh bgs_channel|bgs_top [--views DIR] [--signoff DIR] [--final DIR] [--partition DIR]"
    exit 2
}

(($# >= 1)) || usage
design=$1
shift
case $design in
    bgs_channel) final=build/bgs_channel_eco ;;
    bgs_top) final=build/bgs_top_eco ;;
    *) usage ;;
esac
views=build/views/$design
signoff=build/signoff/$design
partition=
while (($# > 0)); do
    case $1 in
        --views) (($# >= 2)) || usage; views=$2; shift 2 ;;
        --signoff) (($# >= 2)) || usage; signoff=$2; shift 2 ;;
        --final) (($# >= 2)) || usage; final=$2; shift 2 ;;
        --partition) (($# >= 2)) || usage; partition=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ -n $partition ]] || partition=$(dirname "$views")/bgs_channel
work=$(mktemp -d "$TMPDIR/readback_$design.XXXXXX")
passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "readback: pass: $*"
}

fail() {
    failed=$((failed + 1))
    echo "readback: FAIL: $*"
}

finish() {
    echo "$design: $passed passed, $failed failed"
    ((failed == 0)) || exit 1
    exit 0
}

echo "readback: $design views in $views, work in $work"

# Check every file against the manifest
manifest=$views/MANIFEST.txt
if [[ ! -f $manifest ]]; then
    fail "no manifest $manifest"
    finish
fi
source_sum=$(awk -F'\t' '$1 == "source" { print $4 }' "$manifest")
[[ -n $source_sum ]] || fail "no source line in $manifest"
listed=$(awk -F'\t' '$1 == "file" { print $2 }' "$manifest" | LC_ALL=C sort)
present=$(find "$views" -maxdepth 1 ! -type d ! -name MANIFEST.txt -printf '%f\n' | LC_ALL=C sort)
if [[ $listed != "$present" ]]; then
    fail "files in $views differ from the manifest: $(diff <(echo "$listed") <(echo "$present") | grep '^[<>]' | tr '\n' ' ')"
fi
while IFS=$'\t' read -r kind name size sum run commit; do
    [[ $kind == file ]] || continue
    file=$views/$name
    if [[ ! -e $file ]]; then
        fail "$name is listed but missing"
    elif [[ $(stat -L -c %s "$file") != "$size" || $(sha256sum <"$file" | cut -d' ' -f1) != "$sum" ]]; then
        fail "$name differs from its manifest entry"
    fi
done <"$manifest"
expected="$design.gds $design.lef $design.v $design.pg.v"
for corner in ss tt ff; do
    expected+=" ${design}_$corner.lib ${design}_$corner.spef $design.func.$corner.sdc $design.shift.$corner.sdc"
done
for name in $expected; do
    grep -qxF "$name" <<<"$present" || fail "no $name in $views"
done
((failed == 0)) && pass "$(wc -l <<<"$present") files match $manifest (run $(awk -F'\t' '$1 == "file" { print $5; exit }' "$manifest"))"

# Take the kit's Liberty and technology LEF from the flow's settings
before=$failed
kit=$(make --no-print-directory -s -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/$design/config.mk" WORK_HOME="$work/flow" \
    print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-SRAM_LIBS print-TECH_LEF) || {
    fail "cannot read the kit's files from the flow's settings"
    finish
}
setting() { sed -n "s/^$1: //p" <<<"$kit"; }
declare -A liberty=([SS]="$(setting WC_NLDM_LIB_FILES)" [FF]="$(setting BC_NLDM_LIB_FILES)")
tech_lef=$(setting TECH_LEF)
if [[ $design == bgs_top ]]; then
    liberty[SS]+=" $(setting SRAM_LIBS) $partition/bgs_channel_ss.lib"
    liberty[FF]+=" $(setting SRAM_LIBS) $partition/bgs_channel_ff.lib"
fi
for corner in SS FF; do
    for file in ${liberty[$corner]}; do
        [[ -f $file ]] || fail "no Liberty $file for $corner"
    done
done
[[ -f $tech_lef ]] || fail "no technology LEF $tech_lef"
((failed == before)) || finish

# Take the reference figures from sign-off's run of this database, or from the final report
reference=signoff
report=$signoff/report.json
if [[ ! -f $report ]]; then
    reference=final
    echo "readback: no sign-off report $report, comparing against the final report in $final/logs"
elif [[ $(jq -r '.inputs | to_entries[] | select(.key | endswith("/6_final.odb")) | .value' "$report") != "$source_sum" ]]; then
    reference=final
    echo "readback: sign-off's run in $signoff read another database, comparing against the final report in $final/logs"
else
    echo "readback: reference is sign-off's run in $signoff"
fi

# Look up a reference slack in ns: reference_slack MODE CORNER setup|hold
reference_slack() {
    local mode=$1 corner=$2 check=$3
    if [[ $reference == signoff ]]; then
        jq -r ".figures.${check}_slack_${mode}_${corner}_ns // empty" "$report"
        return
    fi
    # The final report gives the functional mode's setup at SS and hold at FF, in ps and at most 0
    local name
    name=$([[ $corner == SS ]] && echo slow || echo fast)
    local log=$final/logs/6_final_report_$name.log
    [[ $mode == func && -f $log ]] || return
    sed -n "s/^Report: $check at $name worst \(-\?[0-9.]*\) ps.*/\1/p" "$log" | tail -n 1 |
        awk '{ printf "%.6f\n", $1 / 1000 }'
}

# Time the netlist with the parasitics and constraints of each mode at SS and FF
for corner in SS FF; do
    suffix=${corner,,}
    for mode in func shift; do
        log=$work/timing_${mode}_$suffix.log
        echo "readback: timing $mode at $corner"
        inputs="$views/$design.v $views/${design}_$suffix.spef $views/$design.$mode.$suffix.sdc"
        if ! ls $inputs >/dev/null 2>&1; then
            fail "timing $mode $corner: missing one of $inputs"
            continue
        fi
        READBACK_LIBERTY="${liberty[$corner]}" READBACK_NETLIST=$views/$design.v READBACK_DESIGN=$design \
            READBACK_SPEF=$views/${design}_$suffix.spef READBACK_SDC=$views/$design.$mode.$suffix.sdc \
            READBACK_PORTS=$work/netlist_ports.txt READBACK_WORK=$work \
            timeout 1800 sta -no_splash -threads 2 -exit $scripts/timing.tcl >"$log" 2>&1
        status=$?
        if ((status != 0)); then
            fail "timing $mode $corner: sta exited with $status, see $log"
            continue
        fi
        warnings=$(grep -E '^(Error|\[ERROR)|\[WARNING STA-[0-9]+\]' "$log" | grep -v 'STA-1212')
        if [[ -n $warnings ]]; then
            fail "timing $mode $corner: $(wc -l <<<"$warnings") warnings reading the views, first: $(head -n 1 <<<"$warnings")"
        fi
        grep '^Found' "$log" | sed "s/^/readback: $mode $corner parasitics: /"
        for check in setup hold; do
            ours=$(sed -n "s/^Readback: $check \(-\?[0-9.]*\)$/\1/p" "$log")
            theirs=$(reference_slack $mode $corner $check)
            if [[ -z $ours ]]; then
                fail "$check $mode $corner: no figure in $log"
            elif [[ -z $theirs ]]; then
                fail "$check $mode $corner: read back $ours ns, no reference figure ($reference)"
            elif [[ $reference == final && $(awk -v ours="$ours" -v theirs="$theirs" \
                'BEGIN { ours = ours < 0 ? ours : 0; print (ours - theirs <= 0.001 && theirs - ours <= 0.001) }') == 1 ]]; then
                pass "$check $mode $corner: read back $ours ns, final report $theirs ns (at most 0)"
            elif [[ $reference == signoff && $(awk -v ours="$ours" -v theirs="$theirs" \
                'BEGIN { print (ours - theirs <= 0.001 && theirs - ours <= 0.001) }') == 1 ]]; then
                pass "$check $mode $corner: read back $ours ns, sign-off $theirs ns"
            else
                fail "$check $mode $corner: read back $ours ns against $theirs ns ($reference), over 1 ps apart"
            fi
        done
    done
done

# Compare the pins of the abstract, of each model and of the netlist
echo "readback: pins"
READBACK_TECH_LEF=$tech_lef READBACK_LEF=$views/$design.lef READBACK_DESIGN=$design \
    timeout 600 openroad -no_splash -no_init -threads 2 -exit $scripts/lef.tcl >"$work/lef.log" 2>&1 ||
    fail "openroad could not read $views/$design.lef, see $work/lef.log"
READBACK_MODELS="$(printf "$views/${design}_%s.lib " ss tt ff)" READBACK_DESIGN=$design \
    timeout 600 sta -no_splash -exit $scripts/liberty.tcl >"$work/liberty.log" 2>&1 ||
    fail "sta could not read the Liberty of $views, see $work/liberty.log"
awk '$1 == "pin" && $4 != "power" && $4 != "ground" { print $2, $3 }' "$work/lef.log" | LC_ALL=C sort >"$work/lef_pins.txt"
awk '$1 == "pin" && ($4 == "power" || $4 == "ground") { print $2 }' "$work/lef.log" | LC_ALL=C sort >"$work/lef_supplies.txt"
if [[ ! -s $work/lef_pins.txt || ! -s $work/lef_supplies.txt ]]; then
    fail "no signal or supply pins in $views/$design.lef"
fi
compare_pins() {
    local name=$1 file=$2
    if [[ ! -s $file ]]; then
        fail "no pins of $name"
    elif diff -q "$work/lef_pins.txt" "$file" >/dev/null; then
        pass "$name: $(wc -l <"$file") pins equal to the abstract's"
    else
        fail "$name pins differ from the abstract's: $(diff "$work/lef_pins.txt" "$file" | grep '^[<>]' | head -n 5 | tr '\n' ' ')"
    fi
}
for corner in ss tt ff; do
    awk -v model="${design}_$corner" '$1 == "pin" && $2 == model { print $3, $4 }' "$work/liberty.log" |
        LC_ALL=C sort >"$work/liberty_${corner}_pins.txt"
    compare_pins "${design}_$corner.lib" "$work/liberty_${corner}_pins.txt"
done
if [[ -f $work/netlist_ports.txt ]]; then
    sed 's/ bidirect$/ inout/' "$work/netlist_ports.txt" | LC_ALL=C sort >"$work/netlist_pins.txt"
fi
compare_pins "$design.v" "$work/netlist_pins.txt"

# Check that the netlist with supplies carries the abstract's supply ports
ports=$(sed -n "/^module $design\b/,/;/p" "$views/$design.pg.v" | tr -d '\n')
missing=0
for supply in $(cat "$work/lef_supplies.txt"); do
    if ! grep -qE "[(,] *$supply *[,)]" <<<"$ports"; then
        fail "$design.pg.v has no port $supply"
        missing=1
    fi
done
((missing)) || pass "$design.pg.v has the supply ports $(tr '\n' ' ' <"$work/lef_supplies.txt")"

finish
