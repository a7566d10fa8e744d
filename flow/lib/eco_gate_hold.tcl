# Hold room under the clock gates, in a session of its own at one mode and
# corner on the routed database with extracted parasitics, the swaps found
# before (ECO_SWAPS_BASE) and the clock edits so far (ECO_CLOCK_EDITS): for
# the setup session of the top's ECO clock pass (eco_setup_edits.tcl),
# which may put delay cells before a gate's clock pin, and so takes that
# delay from the hold slack of every register under the gate. It never
# saves its database. It writes to ECO_GATE_HOLD_OUT, one Tcl list a line:
#   gate NAME PS: a clock gate and the worst hold slack (ps) at the data and
#     scan pins of the registers under it, through buffers alone, and at its
#     own enable; a gate with anything but buffers and registers under it,
#     or with no timed pin, is left out
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set mode $::env(ECO_MODE)
set corner $::env(CORNER)
load_mode_session $mode $corner $::env(ECO_SPEF) $::env(ECO_SWAPS_BASE)
set block [ord::get_db_block]

proc hold_slack {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return ""
    }
    set value [get_property $pin slack_min]
    if {$value eq "INF" || $value eq "inf" || $value eq ""} {
        return ""
    }
    if {![string is double -strict $value]} {
        flow_fail "unread hold slack $value at $name"
    }
    return $value
}

set channel [open $::env(ECO_GATE_HOLD_OUT) w]
set gates 0
set left 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set name [$gate getName]
    set worst ""
    set plain 1
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0 && $plain} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
                continue
            }
            if {![string match *DF* $master] || [[$inst getMaster] isBlock]} {
                set plain 0
                break
            }
            foreach term {D SI} {
                if {[$inst findITerm $term] eq "NULL"} {
                    continue
                }
                set value [hold_slack [$inst getName]/$term]
                if {$value ne "" && ($worst eq "" || $value < $worst)} {
                    set worst $value
                }
            }
        }
    }
    set value [hold_slack $name/ENA]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
        set worst $value
    }
    if {!$plain || $worst eq ""} {
        incr left
        continue
    }
    puts $channel [list gate $name [format %.2f $worst]]
    incr gates
}
close $channel
puts "eco_gate_hold: $gates clock gates read in $mode at $corner, $left left out"
if {$gates == 0} {
    flow_fail "no clock gate read in $mode at $corner"
}
