# Routing steps used by both levels: global route, repair on its wires,
# detailed route and fill

source $flow_root/flow/common/stage.tcl
set timing_corners {SS TT FF}
source $flow_root/flow/common/platform.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir
run_hook ${design}_route

# Global route. It stops on overflow of a layer's real capacity (GRT-0116),
# and only reports edges over the adjusted capacity that still have free
# tracks (GRT-9010).
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_global

# Repair on the global routes, whose edits are routed again at the end. Scan
# enable is constant in both modes of the SDC, which hides its net from
# repair_design, so the case is lifted for that step.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design
read_constraints
repair_timing -setup -setup_margin $route_setup_margin
if {$route_hold_margin ne ""} {
    repair_timing -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
}
buffer_bare_inputs BUFx3_ASAP7_75t_SL
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners 5_1_repaired

# The kit's LEF has no antenna rules and no diode, so this must find nothing
set antenna_faults [check_antennas -report_file $report_dir/5_1_antennas.rpt]
if {$antenna_faults > 0} {
    error "route: $antenna_faults antenna violations, and the kit has no diode to repair them"
}
save_stage 5_1_global

# Detailed route
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -verbose 1
save_stage 5_2_route

# Fill every gap in the rows, with fill cells of all three flavours: with the
# RVT ones alone the filler placer stopped, having no fill for SLVT (DPL-0050)
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 5_route
