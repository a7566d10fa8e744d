#!/usr/bin/env bash
# Hold at one pin of the top, read on a database of the ECO stage with the
# parasitics that the stage extracted from it, in one mode at one corner,
# outside make. The record that uses it is runs/route_fifteenth.rst.
#
# usage: scripts/trials/pin_hold.sh BUILD BASE MODE CORNER PIN OUT [FROM]
#   BUILD   the top's build folder (build/chamoli_pmu)
#   BASE    a database of the ECO stage with its parasitics beside it
#           (5_2_route, 5_2_clock, 5_3_main, 5_3_hold_N)
#   MODE    func, shift or capture
#   CORNER  SS, TT or FF
#   PIN     the pin, instance/pin
#   OUT     the log to write
#   FROM    a register that starts the path (the worst start if not given)
#
# Prints the full hold path to the pin, with the clock paths expanded, and
# every hold path under 10 ps of slack (the kit's time unit is the ps); fails
# when either can't be read.
set -euo pipefail

if [ $# -lt 6 ] || [ $# -gt 7 ]; then
    sed -n '6,14p' "$0" >&2
    exit 2
fi
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$1" && pwd)
test -s "$build/$2.odb"
test -s "$build/$2.spef"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cat > "$scratch/pin.tcl" <<'TCL'
source [file join $::env(REPO) flow lib common.tcl]
source [file join $::env(REPO) flow lib eco_common.tcl]
set none [file join $::env(SCRATCH) no_swaps.txt]
close [open $none w]
load_mode_session $::env(ECO_MODE) $::env(CORNER) $::env(ECO_SPEF) $none
set pin [get_pins -quiet $::env(PIN)]
if {[llength $pin] != 1} {
    flow_fail "no pin $::env(PIN)"
}
set from {}
if {$::env(FROM) ne ""} {
    set from [get_cells -quiet $::env(FROM)]
    if {[llength $from] != 1} {
        flow_fail "no register $::env(FROM)"
    }
    set from [list -from $from]
}
set paths [find_timing_paths -path_delay min {*}$from -to $pin]
if {[llength $paths] != 1} {
    flow_fail "no hold path to $::env(PIN)"
}
puts [format "pin_hold: %s %s %s %.2f ps at %s from %s" $::env(ECO_BASE) $::env(ECO_MODE) $::env(CORNER) \
          [expr {[[lindex $paths 0] slack] * 1e12}] $::env(PIN) \
          [get_full_name [get_property [lindex $paths 0] startpoint]]]
report_checks -path_delay min {*}$from -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 2
foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max 10] {
    puts [format "pin_hold: under 10 ps %.2f ps at %s" [expr {[$path slack] * 1e12}] \
              [get_full_name [[$path vertex] pin]]]
}
TCL
cd "$repo"
LEVEL=chamoli_pmu LEVEL_DIR="$repo/flow/chamoli_pmu" BUILD_DIR="$build" THREADS=3 REPO="$repo" \
SCRATCH="$scratch" SDC_FILE="$repo/constraints/chamoli_pmu/flow.sdc" NETLIST="$build/1_synth.v" \
ECO_BASE="$2" ECO_MODE="$3" CORNER="$4" ECO_SPEF="$build/$2.spef" PIN="$5" FROM="${7:-}" \
    openroad -exit -no_init -threads 3 "$scratch/pin.tcl" > "$6" 2>&1 || { tail -20 "$6"; exit 1; }
grep -q '^pin_hold: [^u]' "$6" || { echo "pin_hold: no figure in $6" >&2; exit 1; }
grep '^pin_hold: ' "$6"
