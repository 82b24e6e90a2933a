#!/bin/bash
# Patch sessions that took the top from T28I to T28R (runs/reset_mend.rst, sections T28M to
# T28R). They run outside make and CI, on the commit that the README names.
#
# T28I is the result of `make eco-top` (TOP_THREADS=10) at commit bfa0a20, whose second pass did
# not route and left the first pass's database. This script then runs, each stage in a folder
# of its own under BASE:
#   t28m  the ECO's second pass again on T28I's final database: slew, load and setup repair at
#         SS on T28I's extraction, pins left over the slew limit buffered, hold at SS and FF,
#         the changes routed, the flow's report and GDS
#   t28n  the lockup-latch scan path of T28M split twice (eco_reroute.tcl, ECO_SPLIT)
#   t28o  the same path split twice more
#   t28p  three BUFx2 repeaters that T28M's slew repair left 83 um from their loads split
#   t28r  one BUFx2 more on the scan_clk leg of the cfg clock mux (eco_reroute.tcl, ECO_DELAY),
#         which delays cfg_clk and cfg_clk_out in shift mode only
# The instance names in ECO_SPLIT are T28I's and T28M's own, so the script serves only a T28I
# built at ten threads on that commit.
#
# Usage: flow/bgs_top/patch_t28r.sh T28I_FOLDER BASE
set -euo pipefail
source=$(realpath "$1")
base=$(realpath -m "$2")
project=$(realpath "$(dirname "$0")/../..")
threads=8
dont_use='DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*'

orfs() {
  local folder=$1
  shift
  make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$project/flow/bgs_top/config.mk" WORK_HOME="$folder" RESULTS_DIR="$folder" \
    LOG_DIR="$folder/logs" REPORTS_DIR="$folder/reports" OBJECTS_DIR="$folder/objects" \
    NUM_CORES=$threads "$dont_use" "$@"
}

finish() {
  local folder=$1
  orfs "$folder" do-6_report do-gds
  cp "$folder/6_1_fill.sdc" "$folder/6_final.sdc"
  for corner in slow fast; do
    orfs "$folder" run RUN_SCRIPT="$project/flow/bgs_top/report.tcl" \
      RUN_LOG_NAME_STEM=6_final_report_$corner CORNERS=$corner REPORT_STAGE=6_final
  done
}

for file in 6_final.odb 6_final.spef 6_1_fill.sdc scan_chains.txt eco_setup_nets.txt; do
  test -f "$source/$file" || { echo "patch_t28r: missing $source/$file"; exit 1; }
done

# T28M: the second pass on T28I
m=$base/t28m
mkdir -p "$m/objects"
cp "$source"/{6_final.odb,6_final.spef,6_1_fill.sdc,scan_chains.txt,eco_setup_nets.txt} "$m/"
: > "$m/eco_changed.txt"
orfs "$m" run RUN_SCRIPT="$project/flow/bgs_top/eco_slew.tcl" RUN_LOG_NAME_STEM=eco_slew_routed \
  CORNERS=slow ECO_SPEF="$m/6_final.spef" ECO_INPUT=6_final ECO_OUTPUT=6_1_eco_slew_routed
orfs "$m" run RUN_SCRIPT="$project/flow/bgs_top/eco_hold.tcl" RUN_LOG_NAME_STEM=eco_hold_slow_routed \
  CORNERS=slow ECO_SPEF="$m/6_final.spef" ECO_INPUT=6_1_eco_slew_routed ECO_OUTPUT=6_1_eco_hold_slow_routed
orfs "$m" run RUN_SCRIPT="$project/flow/bgs_top/eco_hold.tcl" RUN_LOG_NAME_STEM=eco_hold_routed \
  CORNERS=fast ECO_SPEF="$m/6_final.spef" ECO_INPUT=6_1_eco_hold_slow_routed
mkdir -p "$m/first"
mv "$m/6_final.odb" "$m/6_final.spef" "$m/first/"
finish "$m"

# T28N to T28R: the lockup-latch scan path into u_obuf0/write_data[28] split, far repeaters
# split, the shift-mode cfg_clk leg delayed
patch() {
  local from=$1 folder=$2 setting=$3
  mkdir -p "$folder/objects"
  cp "$from/6_final.odb" "$folder/6_final_in.odb"
  cp "$from/6_1_fill.sdc" "$from/scan_chains.txt" "$folder/"
  orfs "$folder" run RUN_SCRIPT="$project/flow/bgs_top/eco_reroute.tcl" RUN_LOG_NAME_STEM=eco_reroute \
    CORNERS=slow ECO_INPUT=6_final_in "$setting"
  finish "$folder"
}
patch "$m" "$base/t28n" "ECO_SPLIT=wire10788 wire10785"
patch "$base/t28n" "$base/t28o" "ECO_SPLIT=scan_lockup_branch_853 wire10785"
patch "$base/t28o" "$base/t28p" "ECO_SPLIT=wire16670 wire16671 wire16672"
patch "$base/t28p" "$base/t28r" "ECO_DELAY=u_clkrst/u_cfg_mux A1 BUFx2_ASAP7_75t_SL cfg_scan_delay_16"
echo "patch_t28r: T28R in $base/t28r"
