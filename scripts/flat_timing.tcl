# Flat setup and hold of chamoli_pmu with its four lanes, in one mode at one corner
source [file join [file dirname [info script]] timing flat_design.tcl]

set start [clock seconds]
timed_design

# Path reports
set out_dir [setting OUT_DIR build/timing_scripts]
file mkdir $out_dir
set prefix [file join $out_dir flat_${mode}_$corner]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.hold.txt
check_setup -verbose > $prefix.check_setup.txt

# Slack
set setup_margin [setting SETUP_MARGIN_PS 0]
set hold_margin [setting HOLD_MARGIN_PS 0]
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
if {$setup_wns > 1e20 || $hold_wns > 1e20} {
    stop "no constrained setup or hold path in mode $mode"
}
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
judge "setup WNS" [ps $setup_wns] ">= $setup_margin" [expr {$setup_wns >= $setup_margin}]
puts [format "%-44s %12s ps" "setup TNS" [ps $setup_tns]]
judge "hold WNS" [ps $hold_wns] ">= $hold_margin" [expr {$hold_wns >= $hold_margin}]
puts [format "%-44s %12s ps" "hold TNS" [ps $hold_tns]]

# Every register is timed
set arrivals [register_arrivals]
judge "registers that no clock reaches" [llength $unclocked] 0 [expr {[llength $unclocked] == 0}] ""
foreach pin [lrange $unclocked 0 9] {
    puts "  no clock at $pin"
}

# scan_en between shift and capture
# Capture is the mode in which scan_en is timed. Every SE pin that scan_en
# drives must show a setup and a hold path, or the SDC has held it constant.
if {$mode eq "capture"} {
    set enable_pins {}
    foreach pin [get_pins -hierarchical * -filter "lib_pin_name == SE"] {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend enable_pins $pin
        }
    }
    set untimed 0
    foreach pin $enable_pins {
        if {[get_property $pin slack_max] > 1e20 || [get_property $pin slack_min] > 1e20} {
            incr untimed
        }
    }
    judge "SE pins driven by scan_en" [llength $enable_pins] "> 0" [expr {[llength $enable_pins] > 0}] ""
    judge "  of them without a setup or hold path" $untimed 0 [expr {$untimed == 0}] ""
    foreach side {max min} check {setup hold} margin [list $setup_margin $hold_margin] {
        # One path comes back for each capturing clock, the worst first
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            judge "scan_en $check" none "a path" 0 ""
            continue
        }
        set worst [lindex $paths 0]
        set slack [expr {[$worst slack] * 1e12}]
        judge "scan_en $check WNS" [ps $slack] ">= $margin" [expr {$slack >= $margin}]
        puts "  at [get_full_name [$worst pin]]"
    }
    report_checks -from [get_ports scan_en] -path_delay min_max -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $prefix.scan_en.txt
}

# Reset assertion to the handshake outputs
# Each reset synchronizer pulls its domain's handshakes low through the clear
# arc of its flops, which OpenSTA leaves out unless preset and clear arcs are
# enabled. They are enabled only here, after the slack above, because they
# also open paths from the reset pins into the synchronous reset trees, which
# take effect at a clock edge and have no such bound. In shift and capture the
# synchronizers are bypassed and the pins are timed as ordinary inputs.
if {$mode eq "func"} {
    set sta_preset_clear_arcs_enabled 1
    set reset_sdc [file join $sdc_dir reset_paths.sdc]
    if {![file readable $reset_sdc]} {
        stop "SDC $reset_sdc is missing"
    }
    reject_warnings [captured {read_sdc $reset_sdc}] "reading $reset_sdc"
    set clear_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ DFFASR*"] \
        -filter "lib_pin_name == RESETN"]
    judge "reset synchronizer clear pins" [llength $clear_pins] "> 0" [expr {[llength $clear_pins] > 0}] ""
    file delete $prefix.reset.txt
    foreach {reset outputs} {
        core_rst_n {s_axis_a_tready s_axis_b_tready m_axis_tvalid reg_ack reg_rdata*}
        reg_rst_n {reg_ack reg_rdata*}
    } {
        foreach output $outputs {
            set label "$reset assertion to $output"
            set paths {}
            if {[llength $clear_pins] > 0} {
                set paths [find_timing_paths -from [get_ports $reset] -through $clear_pins \
                    -to [get_ports $output] -path_delay max -group_path_count 1 -sort_by_slack]
            }
            if {[llength $paths] == 0} {
                judge $label none "a path" 0 ""
                continue
            }
            set worst [lindex $paths 0]
            set arrival [expr {[$worst data_arrival_time] * 1e12}]
            set required [expr {[$worst data_required_time] * 1e12}]
            set bounded [$worst is_path_delay]
            judge $label [ps $arrival] "<= [ps $required]" [expr {$bounded && $arrival <= $required}]
            if {!$bounded} {
                puts "  no set_max_delay bounds this path"
            }
            report_checks -from [get_ports $reset] -through $clear_pins -to [get_ports $output] \
                -path_delay max -format full -fields {slew cap input_pins fanout} -digits 1 >> $prefix.reset.txt
        }
    }
}

# The core_clk domain's skew, the lanes' offsets and the capture alignment
# are judged by clock_report.tcl on the same flat design

puts "run time [expr {[clock seconds] - $start}] s"
finish
