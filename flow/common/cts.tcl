# Clock tree steps used by both levels: the tree, the SDC read again on it,
# and repair of setup and hold at every corner

source $flow_root/flow/common/stage.tcl
set timing_corners {SS TT FF}
source $flow_root/flow/common/platform.tcl
load_stage 3_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/reports
run_hook ${design}_cts

# Macro clock pins off the net, each as {instance pin net}
proc detach_macro_clocks {master_name pin_name} {
    set detached {}
    foreach name [find_macros $master_name] {
        set iterm [[[ord::get_db_block] findInst $name] findITerm $pin_name]
        lappend detached [list $name $pin_name [[$iterm getNet] getName]]
        $iterm disconnect
    }
    return $detached
}

# A flop or clock gate whose clock pin a net reaches
proc is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Buffers of the ungated tree that drive flops directly. The walk from the
# clock port passes buffers only, so no leaf behind a clock gate is taken.
proc free_tree_leaves {clock_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set leaves {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] getName] ni $::clock_cells} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend nets $output
            foreach load [$output getITerms] {
                if {[is_clock_sink $load] && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    if {[llength $leaves] == 0} {
        error "cts: no buffer of the ungated tree drives flops"
    }
    return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, fed from the input
# of the nearest leaf of the ungated tree. The pin then sees the flops'
# arrival, give or take the difference in load.
proc hang_macro_clocks {detached clock_port} {
    set block [ord::get_db_block]
    set leaves [free_tree_leaves $clock_port]

    foreach entry $detached {
        lassign $entry name pin_name old_net
        set macro [$block findInst $name]
        set iterm [$macro findITerm $pin_name]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        set best NULL
        set distance 1e12
        foreach leaf $leaves {
            lassign [$leaf getLocation] x y
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$gap < $distance} {
                set best $leaf
                set distance $gap
            }
        }
        set feed [[$best findITerm A] getNet]

        # Beside the pin, outside the macro's keep-out
        set macro_box [$macro getBBox]
        set step [expr {round(($::macro_halo + 1.0) * 1000)}]
        if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
            set x [expr {[$macro_box xMin] - $step}]
        } else {
            set x [expr {[$macro_box xMax] + $step}]
        }
        set buffer [odb::dbInst_create $block [$best getMaster] "${name}_clock_buffer"]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        puts [format "cts: %s/%s hangs on %s, beside %s %.1f um away (was %s)" $name $pin_name \
            [$feed getName] [$best getName] [expr {$distance / 1000.0}] $old_net]
    }
}

set detached {}
if {[info exists macro_clock_pin]} {
    set detached [detach_macro_clocks {*}$macro_clock_pin]
}

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -max_skew $clock_skew_limit -max_slew $clock_slew_limit
if {[llength $detached] > 0} {
    hang_macro_clocks $detached $clock_port
}

# A delay cell ahead of each hardened block's clock pin, where the level asks
# for one
if {[info exists block_clock_delay]} {
    lassign $block_clock_delay master_name pin_name delay_cell
    foreach name [find_macros $master_name] {
        insert_buffer -load_pins [get_pins $name/$pin_name] -buffer_cell $delay_cell \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    }
}
global_connect
detailed_placement
report_cts -out_file $build_dir/reports/4_cts_tree.rpt

# Port delays follow the built tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrival
report_corners 4_1_tree
save_stage 4_1_tree

# Setup first, then hold at every corner, which may take some of that back
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
buffer_bare_inputs BUFx3_ASAP7_75t_SL
detailed_placement
check_placement -verbose
check_design 1

estimate_parasitics -placement
report_corners 4_cts
report_clock_arrival
report_clock_slew
if {[llength $detached] > 0} {
    report_macro_hold [lindex $macro_clock_pin 0]
}
save_stage 4_cts
