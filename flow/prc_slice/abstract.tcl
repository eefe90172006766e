# Slice abstract for the top: LEF of the placed slice and the timing view of
# one corner, since a session with several corners mixes their views

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl
source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl

# The SDC leaves out its driving cells for views, which would otherwise count
# the clock driver into every arc
set ::writing_views 1

# Placed by default; a stage after the clock tree is timed on its tree, and
# one with a SPEF beside it on those parasitics
set abstract_stage 3_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set abstract_stage $::env(ABSTRACT_STAGE)
}
set ::clock_tree_built [expr {[string index $abstract_stage 0] >= 4}]
load_stage $abstract_stage

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/prc_slice.lef
}

set view [string tolower $corner]
if {[file exists $build_dir/$abstract_stage.spef]} {
    read_spef $build_dir/$abstract_stage.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name prc_slice_$view $build_dir/prc_slice_$view.lib
