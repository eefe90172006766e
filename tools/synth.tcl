# Synthesis of one level at the slow corner, run as: gatesyn tools/synth.tcl
# The make include passes its settings in the environment.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Slow-corner cells in three flavours, then the SRAM, whose Liberty counts in
# ns and so must not come first, where it would set the units
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Cells the flow must not see
# Every flip-flop needs a scan twin for the swap after the floorplan, so the
# Q-output DFFHQx4, the falling-edge, set-reset and latch cells are barred, and
# scan flip-flops come in only with that swap. The xp and x1p cells are barred
# as in the kit's own flow, for pin access.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Port budgets count from the registers' mean clock arrival, which is where
# gatesyn puts a register's edge, so its own estimate of the tree must not
# shift the ports as well. Clock gates then see no head start on the flip-flops
# behind them, a few tens of ps of pessimism on their enables.
set_layout_estimate -figures {latency 0 latency_growth 0}

# Registers as written, so that the netlist pairs with the RTL bit for bit
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $setting
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay, including any whose enable is constant. Every one is the
# cell u_icg inside the clock-gate wrapper.
set gates [get_cells -quiet *.u_icg]
puts "clock gates held: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Cells by kind and flavour
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[string match DFF* $master]} {
        dict incr counts flops
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        continue
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_R { dict incr counts rvt }
    }
    set area [expr {$area + [get_property $cell area]}]
}
set cells [expr {[dict get $counts cells] - [dict get $counts macros]}]
set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "parameters $::env(SYNTH_PARAMETERS)"
puts $summary "cells $cells"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros [dict get $counts macros]"
puts $summary [format "cell_area_um2 %.1f" $area]
foreach flavour {slvt lvt rvt} {
    set share [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]
    puts $summary [format "%s_cells %d %.1f%%" $flavour [dict get $counts $flavour] $share]
}
puts $summary [format "unrepaired_setup_slack_ps %s" [worst_slack -max]]
close $summary
