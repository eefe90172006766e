# prc_slice in functional mode (ps, fF)

# Core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan disabled in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The timing views are written without drivers, because the view would
# otherwise count the clock driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV and slew
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays get 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_max_transition 160 [current_design]

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup ports, which face the die edge
set lookup_in [get_ports -filter "direction == input" lkp_*]
set lookup_out [get_ports -filter "direction == output" lkp_*]
set_input_delay {*}$outside -max 360 $lookup_in
set_input_delay {*}$outside -min 0 $lookup_in
set_output_delay {*}$outside -max 400 $lookup_out
set_output_delay {*}$outside -min 0 $lookup_out

# Spine ports, the column reset and scan
set spine_in [get_ports -filter "direction == input" {rst_n srch_* fu_* scan_*}]
set spine_out [get_ports -filter "direction == output" {srch_* fu_* upd_done sweep_* cnt_* scan_*}]
set_input_delay {*}$outside -max 150 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max 150 $spine_out
set_output_delay {*}$outside -min 0 $spine_out
