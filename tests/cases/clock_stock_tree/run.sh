#!/usr/bin/env bash
# Clock plan check on the builder's own tree
#
# Builds the top's tree with the planned trunk but without the delays that balance the
# top's branches, then runs the clock plan check on it. The check must fail on the skew
# among the top's registers. Run from the repository root after `make place-top`:
#
#   tests/cases/clock_stock_tree/run.sh [TOP] [CHANNEL_VIEWS] [WORK]
set -u -o pipefail
root=$(pwd)
top=${1:-$root/build/bgs_top}
views=${2:-$root/build/bgs_channel/abstract}
work=${3:-$root/build/clock_stock_tree}
threads=${NUM_CORES:-4}
case=$root/tests/cases/clock_stock_tree

# Copy the placed top into a folder of its own
echo "Case: placed top from $top into $work"
mkdir -p "$work"
cp "$top/3_place.odb" "$top/3_place.sdc" "$work/" || { echo "Case FAIL: no placed top in $top"; exit 1; }

orfs() {
    make --no-print-directory -C /opt/orfs/flow -f /opt/orfs/flow/Makefile \
        DESIGN_CONFIG="$root/flow/bgs_top/config.mk" WORK_HOME="$work" RESULTS_DIR="$work" \
        LOG_DIR="$work/logs" REPORTS_DIR="$work/reports" OBJECTS_DIR="$work/objects" \
        NUM_CORES="$threads" DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
        CHANNEL_VIEWS="$views" "$@"
}

# Build the tree with the case's own post-tree step
echo "Case: tree without balancing"
orfs do-4_1_cts do-4_cts POST_CTS_TCL="$case/post.tcl" >"$work/cts.log" 2>&1 \
    || { echo "Case FAIL: the tree did not build, see $work/cts.log"; exit 1; }

# The check must stop, and for the skew among the top's registers
echo "Case: clock plan check at the slow corner"
orfs run RUN_SCRIPT="$root/flow/bgs_top/report.tcl" RUN_LOG_NAME_STEM=check_slow CORNERS=slow \
    REPORT_STAGE=4_cts REPORT_JUDGE=1 >"$work/check.log" 2>&1
status=$?
grep -E "^Report|^Clock plan" "$work/check.log"
if [[ $status -eq 0 ]]; then
    echo "Case FAIL: the check passed the unbalanced tree"
    exit 1
fi
if ! grep -q "^Report FAIL: core_clk skew .* among the top's registers" "$work/check.log"; then
    echo "Case FAIL: the check stopped, but not on the top's skew"
    exit 1
fi
echo "Case PASS: the check failed the unbalanced tree on its skew"
