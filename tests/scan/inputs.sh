#!/usr/bin/env bash
# Scan input fan-out check
set -u -o pipefail
cd "$(dirname "$0")/../.."

bad=0
if [[ ${1:-} == --bad ]]; then
    bad=1
    shift
fi
odb=${1:?usage: tests/scan/inputs.sh [--bad] DATABASE}
[[ -f $odb ]] || { echo "scan inputs: no database $odb"; echo "SCAN INPUTS FAIL"; exit 1; }
log=build/scansim/inputs_$(basename "$odb" .odb)_$bad.log
mkdir -p build/scansim

# Check the database, or a copy broken by the bad case
if ((bad == 0)); then
    SCAN_ODB=$odb openroad -no_init -no_splash -threads 1 -exit tests/scan/scan_inputs.tcl | tee "$log"
    status=$?
    ((status == 0)) && grep -q '^SCAN INPUTS PASS' "$log"
    exit
fi
SCAN_ODB=$odb SCAN_CASE=tests/cases/scan_inputs_bad.tcl \
    openroad -no_init -no_splash -threads 1 -exit tests/scan/scan_inputs.tcl | tee "$log"
if grep -q '^Edit:' "$log" && grep -q '^SCAN INPUTS FAIL' "$log"; then
    echo "scan inputs: the bad case failed as expected"
    exit 0
fi
echo "scan inputs: the bad case was not caught"
exit 1
