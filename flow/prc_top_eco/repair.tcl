# Search-limit ECO: timing of the routed patch on its own extracted
# parasitics, and repair where setup or hold misses its margin. Cells of the
# start move only if the repair resizes them.

source $::env(FLOW_ROOT)/flow/prc_top_eco/setup.tcl
source $flow_root/flow/common/stage.tcl
set timing_corners {SS TT FF}
source $flow_root/flow/common/platform.tcl
set ::clock_tree_built 1
load_stage 7_2_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
run_hook ${design}_eco_repair

proc worst {kind} {
    set worst 1e9
    foreach view $::timing_corners {
        set worst [expr {min($worst, [worst_slack $kind -scene $view])}]
    }
    return $worst
}

proc extract_and_annotate {path} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $path
    read_spef $path
}

extract_and_annotate $build_dir/7_3_before_repair.spef
report_corners 7_3_before_repair
set setup_before [worst -max]
set hold_before [worst -min]

# Slew and load limits, with the scan enable's case lifted so that its net
# counts too
unset_case_analysis [get_ports $scan_enable]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
read_constraints
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && $electrical_before == 0} {
    puts [format "eco: setup %.1f ps and hold %.1f ps meet their margins and no limit is broken, so nothing changes" \
        $setup_before $hold_before]
    save_stage 7_3_repair
    return
}
puts [format "eco: setup %.1f ps, hold %.1f ps, against margins of %.1f and %.1f ps, %d slew or load violations" \
    $setup_before $hold_before $eco_setup_margin $eco_hold_margin $electrical_before]

# Where every cell stands and what it is, so that moved and resized cells
# and their nets can be found
set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Each repair runs only where its check missed on the extracted patch. The
# hold repair also pads endpoints that meet hold narrowly, which would touch
# far more than the patch, and the estimates in between read hold worse than
# the extraction does.
remove_fillers
global_route -start_incremental
if {$electrical_before > 0} {
    unset_case_analysis [get_ports $scan_enable]
    repair_design
    read_constraints
}
if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
}
buffer_bare_inputs BUFx3_ASAP7_75t_SL

# Only new and resized cells are legalized, every other cell stays
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]
        && [dict get $masters $name] eq $master} {
        continue
    }
    if {[dict exists $locations $name] && [dict get $masters $name] ne $master} {
        incr resized
        puts "eco: $name resized from [dict get $masters $name] to $master"
    }
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        incr moved
        puts "eco: $name moved from [dict get $locations $name] to [$inst getLocation]"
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
puts "eco: $resized cells resized, $moved moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/7_3_repair_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

extract_and_annotate $build_dir/7_3_repair.spef
report_corners 7_3_repair
puts [format "eco: setup %.1f ps and hold %.1f ps before, %.1f and %.1f ps after" \
    $setup_before $hold_before [worst -max] [worst -min]]
save_stage 7_3_repair
