# Clock tree procedures of the clock stage

# SRAM clock pins leave the tree builder's macro tree: they are taken off the
# clock before the tree is built and joined afterwards to the leaf net of the
# register tree nearest each pin.

proc take_off_clock {masters pin} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set iterm [$inst findITerm $pin]
        lappend taken $iterm [$iterm getNet]
        $iterm disconnect
    }
    return $taken
}

# The net above a clock net's buffers and inverters: the clock's own net,
# a gate's output or a port
proc clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_leaf_clock_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        # A net into clock gates lies above their flops' leaves
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            return 0
        }
        incr registers
    }
    return [expr {$registers > 0}]
}

# Each SRAM clock pin joins the nearest leaf of the tree built on its own
# clock net. A leaf behind a clock gate or of another clock would clock the
# macro only while that gate is open.
proc join_nearest_leaf {taken} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[is_leaf_clock_net $net]} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend leaves $net [[$driver getInst] getLocation] [[clock_root $net] getName]
            }
        }
    }
    foreach {iterm original} $taken {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach {net location root} $leaves {
            if {$root ne [$original getName]} {
                continue
            }
            lassign $location lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            flow_fail "no leaf of [$original getName] to join [[$iterm getInst] getName] to"
        }
        $iterm connect $best
        puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [microns $best_distance]] um from its driver"
    }
}

# Clock gates with wide fanout are split by place before the tree is built.
# A gate that drives a few hundred flops spread over a hundred microns sits
# at the top of a deep subtree, so its clock arrives long before its flops'
# and its enable path loses that time. Each gate keeps the flops of one
# region, and copies of it, on the same clock, enable and test-enable nets,
# take the others, each placed at the middle of its flops.

# Loads split in halves across their longer side until each part is small
proc split_by_place {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign $load iterm x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index 1
    if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
        set index 1
    } else {
        set index 2
    }
    set sorted [lsort -integer -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [split_by_place [lrange $sorted $half end] $limit]]
}

proc centre_of {loads} {
    set sx 0
    set sy 0
    foreach load $loads {
        lassign $load iterm x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

proc split_clock_gates {limit exclude} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set skip 0
            foreach pattern $exclude {
                if {[string match $pattern [$inst getName]]} {
                    set skip 1
                }
            }
            if {!$skip} {
                lappend gates $inst
            }
        }
    }
    set copies 0
    foreach inst $gates {
        set out [$inst findITerm GCLK]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        set parts [split_by_place $loads $limit]
        if {[llength $parts] < 2} {
            continue
        }
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set number 0
        foreach part $parts {
            lassign [centre_of $part] x y
            if {$number == 0} {
                set gate $inst
            } else {
                set gate [odb::dbInst_create $block $master "[$inst getName]_split$number"]
                foreach {pin input} $inputs {
                    [$gate findITerm $pin] connect $input
                }
                set part_net [odb::dbNet_create $block "[$net getName]_split$number"]
                $part_net setSigType CLOCK
                [$gate findITerm GCLK] connect $part_net
                foreach load $part {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $part_net
                }
                incr copies
            }
            $gate setLocation [expr {round($x)}] [expr {round($y)}]
            $gate setPlacementStatus PLACED
            incr number
        }
        puts "clock: [$inst getName] split in [llength $parts] for [llength $loads] loads"
    }
    puts "clock: $copies clock gate copies"
    return $copies
}
