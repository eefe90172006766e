# prc_top in functional mode (ps, fF)

# Core and fabric clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
set_max_transition 160 [current_design]

# Port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Lookup ports of the eight slices
set lookup_in [get_ports -filter "direction == input" lkp*]
set lookup_out [get_ports -filter "direction == output" lkp*]
set_input_delay {*}$core_outside -max 320 $lookup_in
set_input_delay {*}$core_outside -min 0 $lookup_in
set_output_delay {*}$core_outside -max 320 $lookup_out
set_output_delay {*}$core_outside -min 0 $lookup_out

# TCAM search and return
set tcam_in [get_ports -filter "direction == input" tcam_*]
set tcam_out [get_ports -filter "direction == output" tcam_*]
set_input_delay {*}$core_outside -max 440 $tcam_in
set_input_delay {*}$core_outside -min 0 $tcam_in
set_output_delay {*}$core_outside -max 440 $tcam_out
set_output_delay {*}$core_outside -min 0 $tcam_out

# Route update
set update_in [get_ports -filter "direction == input" upd_*]
set update_out [get_ports -filter "direction == output" upd_*]
set_input_delay {*}$core_outside -max 360 $update_in
set_input_delay {*}$core_outside -min 0 $update_in
set_output_delay {*}$core_outside -max 360 $update_out
set_output_delay {*}$core_outside -min 0 $update_out

# Scan ports in functional mode
# Chains 0 to 18 hold clk flip-flops. Chain 19 holds the AHB slave's own, so
# its two ports count against hclk.
set core_scan {scan_en}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_in [get_ports -filter "direction == input" $core_scan]
set scan_out [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$core_outside -max 320 $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max 320 $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out
set_input_delay {*}$fabric_outside -max 320 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max 320 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[19]}]

# AHB-Lite on the fabric clock
# hresetn is released synchronously to hclk, as AHB-Lite requires, and is
# timed like the bus's other inputs.
set ahb_in [get_ports {hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready}]
set ahb_out [get_ports {hreadyout hresp hrdata}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max 1250 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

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
# Register requests and acknowledgements cross through two-flop synchronizers,
# and the address, write data and read data are held steady until the
# synchronized strobe on the far side takes them. Bound every path between the
# clocks to one core period, which is shorter than either synchronizer, and
# drop hold, which the handshake makes moot.
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
