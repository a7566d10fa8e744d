# Views of a placed block for the level above: Liberty for one corner a session, and the abstract LEF
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set view_dir [file join $build_dir views]
file mkdir $view_dir

load_stage 3_place $corner

# write_timing_model counts a port's driving cell into every arc, so the
# views are written from a copy of the SDC without set_driving_cell.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\s} $command]} {
        append kept $command
    }
    set command ""
}
set copy [file join $view_dir [file rootname [file tail $::env(SDC_FILE)]]_views.sdc]
set channel [open $copy w]
puts -nonewline $channel $kept
close $channel
set ::env(SDC_FILE) $copy
read_constraints

source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
write_timing_model -library_name ${design_name}_$role -cell_name $design_name \
    [file join $view_dir ${design_name}_$role.lib]

# Routing is still to come, so every layer the block will route is blocked whole
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    for {set number 1} {$number <= [string range $max_routing_layer 1 end]} {incr number} {
        odb::dbObstruction_create $block [$tech findLayer M$number] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef [file join $view_dir $design_name.lef]
}
