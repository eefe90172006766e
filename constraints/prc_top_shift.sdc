# prc_top in scan shift (ps, fF)

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enabled, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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
set_max_transition 160 [current_design]

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Every port against the tester cycle
# AHB-Lite and scan chain 19, which holds the AHB slave's flip-flops, count
# against hclk, and every other port against clk.
set core_scan {scan_en}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set fabric_in [get_ports {hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready scan_in[19]}]
set fabric_out [get_ports {hreadyout hresp hrdata scan_out[19]}]
set core_in [get_ports -filter "direction == input" [concat lkp* tcam_* upd_* $core_scan]]
set core_out [get_ports -filter "direction == output" [concat lkp* tcam_* upd_* $core_scan]]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$fabric_outside -max 3000 $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max 3000 $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# Asynchronous core reset
# rst_n enters only through two-flop synchronizers, which take any arrival
# time. Bound it to one core period from the pin, so that all its
# synchronizers see it change within a cycle of each other, and drop the hold
# check. The zero input delay only names the pin's clock, so that the timer
# counts the path as constrained; the bound ignores latency.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossing between hclk and clk
# The clocks stay asynchronous in shift, and the crossing is bounded as in
# functional mode. Scan chains must keep hclk and clk flip-flops apart,
# because a chain link between them would have no hold check here.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
