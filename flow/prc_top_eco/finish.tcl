# Search-limit ECO: final files of the patched top, as for release 1.0

source $::env(FLOW_ROOT)/flow/prc_top_eco/setup.tcl
source $flow_root/flow/common/stage.tcl
set timing_corners {SS TT FF}
source $flow_root/flow/common/platform.tcl
set ::clock_tree_built 1
load_stage 7_3_repair
set report_dir $build_dir/reports
file mkdir $report_dir
run_hook ${design}_eco_finish

proc drc_marker_count {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

check_placement -verbose
detailed_route -check_only -output_drc $report_dir/6_final_drc.rpt
set drc_markers [drc_marker_count $report_dir/6_final_drc.rpt]
puts "finish: $drc_markers router rule violations"

save_stage 6_final
write_def $build_dir/$design.def
write_verilog $build_dir/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_corners 6_final
report_clock_arrival
report_clock_slew
if {[info exists macro_master]} {
    report_macro_hold $macro_master
}
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical_scan_enable.rpt

if {$drc_markers > 0} {
    error "finish: the routed layout breaks the router's rules in $drc_markers places"
}
