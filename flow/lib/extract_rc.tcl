# Cut-layer resistance for extraction. The technology LEF gives the cut
# layers no resistance; the kit's setRC.tcl (set_layer_rc -via, in
# kilo-ohms), which the stages source, puts its via resistances in the
# database, and sign-off's extraction gives each cut the kit's value ('signoff
# help timing', corners and parasitics: via resistance is as for ir, which
# takes the kit's). A database read from a DEF with the LEFs, as the ECO
# route's is, has none: on route_ninth's top the final parasitics, extracted
# from it, gave clknet_3_5_0_clk_regs 4,954 ohms where the routed stage's and
# sign-off's gave 7,143, and the lane port u_lane3/dr_ready read +35.5 ps at
# SS on them against -4.8 ps at sign-off (launch clock 874.4 ps against
# 921.7). Every extraction sets the cut layers that have none from the kit's
# file first, and the ECO route's last session sets them before it writes its
# database.
proc set_cut_resistances {} {
    set tech [ord::get_db_tech]
    set file [file join $::platform_dir setRC.tcl]
    set channel [open $file]
    set set 0
    set read 0
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kohms]} {
            if {[regexp {set_layer_rc\s+-via} $line]} {
                flow_fail "unread via line in $file: $line"
            }
            continue
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT" || ![string is double -strict $kohms]} {
            flow_fail "via line in $file names no cut layer or value: $line"
        }
        # A database that carries the value keeps it as it is
        set ohms [expr {$kohms * 1000.0}]
        if {[$layer getResistance] == 0} {
            $layer setResistance $ohms
            incr set
        } elseif {abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
            flow_fail "cut layer $name carries [$layer getResistance] ohms, the kit's setRC.tcl $ohms"
        }
        incr read
    }
    close $channel
    if {$read == 0} {
        flow_fail "no via resistance in $file"
    }
    puts "extraction: $read cut layers with the kit's via resistance, $set of them set here"
}
