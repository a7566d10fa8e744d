#!/usr/bin/env bash
# Parasitic estimate fitted to the extraction of one routed level
set -euo pipefail

usage() {
    echo "usage: scripts/rc_fit/rc_fit.sh BUILD LEVEL OUT   (THREADS, default 3)" >&2
    exit 2
}

fail() {
    echo "RC-FIT-ERROR: $*" >&2
    exit 1
}

[ $# -eq 3 ] || usage
build=$(realpath -m "$1")
level=$2
out=$(realpath -m "$3")
threads=${THREADS:-3}
cd "$(dirname "$0")/../.."

# Inputs
sdc=constraints/$level/flow.sdc
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/setRC.tcl
for file in "$build/$level/5_1_grt.odb" "$build/$level/6_final.spef" "$build/$level/6_final.def" "$sdc" "$kit"; do
    [ -s "$file" ] || fail "missing or empty $file"
done
mkdir -p "$out"
rm -f "$out"/nets.tsv "$out"/layer_rc.tcl "$out"/clock_ratio.txt "$out"/clock_wire.tcl

run_openroad() {
    local script=$1
    local log=$out/${script%.tcl}.log
    LEVEL=$level BUILD_DIR=$build/$level SDC_FILE=$sdc THREADS=$threads OUT_DIR=$out \
        timeout 3600 openroad -exit -no_init -threads "$threads" "scripts/rc_fit/$script" > "$log" 2>&1 \
        || { grep -v 'STA-1212' "$log" | tail -20; fail "$script failed, log in $log"; }
    grep -E '^rc_fit:|^set_' "$log" || true
}

# Global-route lengths of every timed net
run_openroad nets.tcl
[ -s "$out/nets.tsv" ] || fail "nets.tcl wrote no net table"

# Layer capacitance and the clock wires' R/C
python3 scripts/rc_fit/fit.py --level "$level" --nets "$out/nets.tsv" --spef "$build/$level/6_final.spef" \
    --def "$build/$level/6_final.def" --kit "$kit" --out "$out" | tee "$out/fit.log"

# Clock wire RC
run_openroad clock_wire.tcl
[ -s "$out/clock_wire.tcl" ] || fail "clock_wire.tcl wrote no result"
echo "rc_fit: $level done, results in $out"
