# Placement steps used by both levels: scan order from a first placement,
# port buffers, timing-driven placement and repair at the slow corner

source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/scan.tcl
load_stage 2_pdn
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
run_hook ${design}_place

# First placement, for the scan order only
global_placement -density $place_density
save_stage 3_1_place_first

stitch_scan_chains $build_dir/scan_chains.txt
save_stage 3_2_scan

# Port buffers and timing-driven placement. Scan enable is held at 0 in the
# functional SDC, so that case is lifted until its buffer tree is built.
unset_case_analysis [get_ports $scan_enable]
buffer_ports
global_placement -timing_driven {*}$place_options -density $place_density

# Timing-driven placement took the buffer off an input that feeds a clock
# gate's enable (upd_req_valid at the top), and setup repair one off
# lkp_req_valid in the slice of revision B. Sign-off counts either as a port
# without a buffer, so every stage that repairs timing puts them back.
buffer_bare_inputs BUFx3_ASAP7_75t_SL
check_design 0
save_stage 3_3_place_global

# Repair at the slow corner, scan enable's tree included
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
save_stage 3_4_place_resized

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
buffer_bare_inputs BUFx3_ASAP7_75t_SL
detailed_placement
check_placement -verbose
check_design 1
save_stage 3_place
write_verilog $build_dir/3_place.v

source $flow_root/flow/common/report_place.tcl
