# The good case's SDC with a port name that matches nothing (ps, fF)

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lookup_in [get_ports -filter "direction == input" lkp_*]
set lookup_out [get_ports -filter "direction == output" lkp_*]
set_input_delay {*}$outside -max 360 $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set_output_delay {*}$outside -max 400 $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

set spine_in [get_ports -filter "direction == input" {rst_n srch_* fill_*}]
set spine_out [get_ports -filter "direction == output" {srch_*}]
set_input_delay {*}$outside -max 150 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 150 $spine_out
set_output_delay {*}$outside -min 0 $spine_out
