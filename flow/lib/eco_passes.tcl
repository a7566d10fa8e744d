# Passes of the ECO stage, sourced by eco.tcl for a level with clock edits
# (its eco_clock.tcl) or a hold pass (its eco_hold.tcl). Each pass is an
# openroad process of its own that runs eco.tcl on the database that the
# pass before wrote:
# * the clock pass makes the clock edits on the routed database, routes the
#   nets that they touched and writes 5_2_clock.odb; the main pass then
#   extracts that database and makes every other edit on it, so that the
#   swap and hold searches time the new clock cells on extracted wires. (On
#   route_ninth's top, timed in the same pass, the new cells' input pins had
#   no wire in the parasitics, and shift-mode hold read -19.4 ps at sign-off
#   behind a clock delay buffer whose net the hold search had read some 20 ps
#   too fast.)
# * the main pass makes the swaps and the level's edits (its eco.tcl).
# * each hold pass extracts the database that the pass before routed and
#   runs the level's hold repair (its eco_hold.tcl) on it alone, without
#   swaps. The route of a pass gives new wires to every net that its edits
#   touched and to every net whose wires crossed a new cell, and so changes
#   the hold slack at their other pins, which the pass's own search timed
#   before that route. Hold passes follow one another until one makes no
#   edit, at most hold_passes of them.
# The last pass's database is the stage's, 5_3_eco.odb.

set hold_passes 3

# One pass in a process of its own; returns its log
proc eco_pass_run {pass base out {round ""}} {
    file delete [file join $::build_dir $out.odb]
    set name [expr {$round eq "" ? $pass : "${pass}_$round"}]
    set log [file join $::build_dir logs eco_pass_$name.log]
    if {[catch {exec env ECO_PASS=$pass ECO_BASE=$base ECO_OUT=$out ECO_HOLD_ROUND=$round \
            openroad -exit -no_init -threads $::env(THREADS) [file join $::flow_dir lib eco.tcl] > $log 2>@1} message]} {
        flow_fail "ECO $name pass: $message (log in $log)"
    }
    if {![file exists [file join $::build_dir $out.odb]]} {
        flow_fail "ECO $name pass wrote no $out.odb (log in $log)"
    }
    puts "eco: $name pass written to $out.odb (log in $log)"
    return $log
}

set base 5_2_route
if {[file exists [file join $level_dir eco_clock.tcl]]} {
    eco_pass_run clock $base 5_2_clock
    set base 5_2_clock
}
if {![file exists [file join $level_dir eco_hold.tcl]]} {
    eco_pass_run main $base 5_3_eco
    return
}
eco_pass_run main $base 5_3_main
set base 5_3_main
for {set round 1} {$round <= $hold_passes} {incr round} {
    set log [eco_pass_run hold $base 5_3_hold_$round $round]
    set base 5_3_hold_$round
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {eco: (\d+) nets touched by the edits} $text -> touched]} {
        flow_fail "ECO hold pass $round: no count of touched nets in $log"
    }
    puts "eco: hold pass $round touched $touched nets"
    if {$touched == 0} {
        break
    }
    if {$round == $hold_passes} {
        puts "eco: hold pass $round made edits and is the last; its route is not timed again here"
    }
}
file copy -force [file join $build_dir $base.odb] [file join $build_dir 5_3_eco.odb]
puts "eco: $base.odb is the stage's database, 5_3_eco.odb"
