# Hold repair on the routed database, timed on its own extracted parasitics.
# A level that meets hold with the margin passes through unchanged.

source $flow_root/flow/common/stage.tcl
set timing_corners {SS TT FF}
source $flow_root/flow/common/platform.tcl
set ::clock_tree_built 1
load_stage 5_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir
run_hook ${design}_eco

proc worst_hold {} {
    set worst 1e9
    foreach view $::timing_corners {
        set worst [expr {min($worst, [worst_slack -min -scene $view])}]
    }
    return $worst
}

# The timer takes extracted parasitics from a SPEF
proc extract_and_annotate {path} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $path
    read_spef $path
}

extract_and_annotate $build_dir/5_3_before_eco.spef
report_corners 5_3_before_eco
set before [worst_hold]
if {$before >= $eco_hold_margin} {
    puts [format "eco: hold met by %.1f ps, at least the margin of %.1f ps, so nothing changes" $before $eco_hold_margin]
    save_stage 5_3_eco
    return
}
puts [format "eco: hold %.1f ps, below the margin of %.1f ps" $before $eco_hold_margin]

# Where every cell stands, so that the nets of moved cells can be found
set block [ord::get_db_block]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}

# Repair. Fill comes out first, so that the new buffers find room.
remove_fillers
global_route -start_incremental
repair_timing -hold -setup_margin 0 -hold_margin $eco_hold_margin
buffer_bare_inputs BUFx3_ASAP7_75t_SL
detailed_placement
check_placement -verbose

# The router keeps the wires of a net whose pins moved, so those wires go,
# and so do those of the new cells' nets
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -verbose 1

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

extract_and_annotate $build_dir/5_3_eco.spef
report_corners 5_3_eco
puts [format "eco: hold %.1f ps before, %.1f ps after" $before [worst_hold]]
save_stage 5_3_eco
