# Yosys synthesis of one level, run as: yosys -c flow/lib/synth.tcl
yosys -import

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level_dir [file join $flow_dir $::env(LEVEL)]
if {[info exists ::env(LEVEL_DIR)] && $::env(LEVEL_DIR) ne ""} {
    set level_dir $::env(LEVEL_DIR)
}
source [file join $level_dir setup.tcl]
set out_dir $::env(OUT_DIR)

# Slow corner views for mapping
set liberty_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs {}
foreach vt $synth_vts {
    lappend libs $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $liberty_dir/$master.lib
}
set extra_libs {}
foreach master $synth_extra_masters {
    lappend extra_libs $liberty_dir/$master.lib
}

# Kit cells and macros as black boxes
foreach lib [concat $libs $macro_libs $extra_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions]
foreach dir $::env(RTL_INC) {
    lappend slang_args -I$dir
}
foreach {module views} $hardened_blocks {
    lappend slang_args --blackboxed-module $module
}

# Width trials only: every committed run takes the RTL default. Slang
# elaborates at read time, so the override is its -G and not chparam.
foreach parameter $::env(PARAMS) {
    lappend slang_args -G $parameter
}

read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# Generic synthesis, flat
synth -top $design_name -flatten -noabc
opt -purge

# Register names kept for equivalence
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops go to DFFHQNx1, the cell with a scan twin
set dff_args {}
foreach pattern $synth_dont_use {
    lappend dff_args -dont_use $pattern
}
foreach lib $libs {
    if {[string match *_SEQ_* $lib]} {
        lappend dff_args -liberty $lib
    }
}
dfflibmap {*}$dff_args
opt
setundef -zero

# Logic, mapped for delay
set constraints [file join $out_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set abc_args [list -D $abc_delay_ps -constr $constraints]
foreach lib $libs {
    lappend abc_args -liberty $lib
}
foreach pattern $synth_dont_use {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Hardened blocks are instantiated without parameters, which their views lack
foreach {module views} $hardened_blocks {
    set names {}
    foreach line [split [tee -q -s result.string dump t:$module] \n] {
        if {[regexp {^\s*parameter\s+\\(\S+)\s} $line -> parameter] && $parameter ni $names} {
            lappend names $parameter
        }
    }
    foreach parameter $names {
        setparam -unset $parameter t:$module
    }
}

# Ties and clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Reports and netlist
tee -o [file join $out_dir synth_check.txt] check -assert -mapped
set stat_args {}
foreach lib [concat $libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o [file join $out_dir synth_stat.txt] stat {*}$stat_args
tee -q -o [file join $out_dir synth_stat.json] stat -json
write_verilog -noexpr -nohex -nodec -noattr $::env(NETLIST)
