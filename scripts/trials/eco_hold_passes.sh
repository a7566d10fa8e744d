#!/usr/bin/env bash
# Trial of the ECO stage's hold passes (flow/lib/eco_passes.tcl) on a routed
# lane, outside make and outside the flow's build folder; the record is
# runs/eco_hold_passes.rst.
#
# usage: scripts/trials/eco_hold_passes.sh LANE_BUILD SCRATCH [TARGET]
#   LANE_BUILD  a lane build folder with its detailed route (5_2_route.odb)
#   SCRATCH     a folder that the trial empties and fills
#   TARGET      the hold passes' target in ps (12 unless given)
#
# The lane's level folder is copied with the top's hold settings
# (flow/chamoli_pmu/eco_hold.tcl) added, hold repair at the main pass's
# target in the lane's main pass, and the given target in its hold passes,
# so that the lane's stage runs main and hold passes as the top's does. The
# ECO stage then runs at four threads; each of 5_2_route, 5_3_main and the
# stage's 5_3_eco is extracted and timed in each mode at FF, and the worst
# hold and setup are printed. Any step that fails stops the trial.
set -euo pipefail

if [ $# -lt 2 ]; then
    sed -n '5,9p' "$0" >&2
    exit 2
fi
repo=$(cd "$(dirname "$0")/../.." && pwd)
lane=$(cd "$1" && pwd)
target=${3:-12}
test -s "$lane/5_2_route.odb"
rm -rf "$2"
mkdir -p "$2"
out=$(cd "$2" && pwd)
mkdir -p "$out/level" "$out/build"
cp -r "$repo/flow/merge_lane/." "$out/level/"
sed "s|^source \[file join \$flow_dir lib eco_hold_edit.tcl\]|if {\$eco_pass eq \"hold\"} {set eco_hold_target $target}\n&|" \
    "$repo/flow/chamoli_pmu/eco_hold.tcl" > "$out/level/eco_hold.tcl"
grep -q "set eco_hold_target $target}" "$out/level/eco_hold.tcl"
printf '\n# trial: hold repair in the main pass\nsource [file join $level_dir eco_hold.tcl]\n' >> "$out/level/eco.tcl"
for item in 1_synth.v 5_2_route.odb reports logs; do
    cp -r "$lane/$item" "$out/build/"
done

cat > "$out/worst.tcl" <<'TCL'
source [file join $::env(REPO) flow lib common.tcl]
source [file join $::env(REPO) flow lib eco_common.tcl]
set none [file join $::env(BUILD_DIR) trial_no_swaps.txt]
close [open $none w]
load_mode_session $::env(ECO_MODE) $::env(CORNER) $::env(ECO_SPEF) $none
foreach {kind delay} {hold min setup max} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1]
    if {[llength $paths] != 1} {
        flow_fail "no $kind path in $::env(ECO_MODE) at $::env(CORNER)"
    }
    set path [lindex $paths 0]
    puts [format "trial: %s %s %s %s %.2f ps at %s" $::env(ECO_BASE) $::env(ECO_MODE) $::env(CORNER) $kind \
              [expr {[$path slack] * 1e12}] [get_full_name [[$path vertex] pin]]]
}
TCL

cd "$repo"
export LEVEL=merge_lane LEVEL_DIR="$out/level" BUILD_DIR="$out/build" THREADS=4 REPO="$repo"
start=$(date +%s)
SDC_FILE="$repo/constraints/merge_lane/flow.sdc" NETLIST="$out/build/1_synth.v" \
    openroad -exit -no_init -threads 4 flow/lib/eco.tcl > "$out/eco.log" 2>&1 \
    || { tail -20 "$out/eco.log"; exit 1; }
echo "trial: ECO stage $(( $(date +%s) - start )) s"
grep '^eco: ' "$out/eco.log"
for db in 5_2_route 5_3_main 5_3_eco; do
    EXTRACT_STAGE=$db EXTRACT_SPEF="$out/build/$db.spef" \
        openroad -exit -no_init -threads 4 flow/lib/extract.tcl > "$out/extract_$db.log" 2>&1 \
        || { tail -20 "$out/extract_$db.log"; exit 1; }
    for mode in func shift capture; do
        log="$out/timing_${db}_$mode.log"
        ECO_BASE=$db ECO_MODE=$mode CORNER=FF ECO_SPEF="$out/build/$db.spef" \
            openroad -exit -no_init -threads 4 "$out/worst.tcl" > "$log" 2>&1 \
            || { tail -20 "$log"; exit 1; }
        [ "$(grep -c '^trial: ' "$log")" -eq 2 ] || { echo "trial: no figures in $log" >&2; exit 1; }
        grep '^trial: ' "$log"
    done
done
