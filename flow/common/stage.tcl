# Loading, saving and reporting stages, used by both levels

set_thread_count $::env(THREADS)

proc load_netlist {} {
    read_verilog $::netlist
    link_design $::design
    read_constraints
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_constraints
}

# The SDC must read without a word: a warning here is a name that matches
# nothing or a command that did not apply
proc read_constraints {} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $::sdc_file} message]
    set output [sta::redirect_string_end]
    if {$failed} {
        puts $output
        error "constraints: $message"
    }

    # Messages that the tools folder lists as known and harmless are set aside
    set accepted {}
    if {[info exists ::env(SDC_ACCEPTED)]} {
        set accepted $::env(SDC_ACCEPTED)
    }
    set left {}
    foreach line [split $output "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        set known 0
        foreach code $accepted {
            if {[string first "$code\]" $line] >= 0} {
                set known 1
            }
        }
        if {$known} {
            puts "constraints: set aside: $line"
        } else {
            lappend left $line
        }
    }
    if {[llength $left] > 0} {
        puts $output
        error "constraints: reading $::sdc_file printed the lines above"
    }

    # Hold guard on inputs, for the flow alone
    if {[info exists ::input_hold_guard]} {
        foreach {pattern guard} $::input_hold_guard {
            set_input_delay {*}$::core_outside -min [expr {-$guard}] [get_ports -filter "direction == input" $pattern]
        }
    }
}

# Supply pins of every cell, present and to come, join VDD and VSS
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name} {
    global_connect
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    report_design_area
}

# Constraints cover every endpoint, every supply pin has its net, the grid is
# whole, and macros sit inside the core without overlap or quarter turns
proc check_design {legal} {
    sta::redirect_string_begin
    check_setup -verbose
    set output [sta::redirect_string_end]

    # An input that drives nothing (AHB-Lite fields the slave ignores) is
    # listed as an unconstrained endpoint after the tree is built, but no path
    # starts or ends there, so it is set aside by name. Anything else stops.
    set unread {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend unread [$bterm getName]
        }
    }
    set gaps {}
    set set_aside 0
    foreach line [split $output "\n"] {
        set item [string trim $line]
        if {$item eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints\.$} $item]} {
            continue
        }
        if {$item in $unread} {
            incr set_aside
            continue
        }
        lappend gaps $line
    }
    if {[llength $gaps] > 0 || ($set_aside == 0 && [string trim $output] ne "")} {
        puts $output
        error "check: the constraints leave the gaps listed above"
    }
    if {$set_aside > 0} {
        puts "check: $set_aside unread inputs set aside: [lsort $unread]"
    }

    global_connect
    set block [ord::get_db_block]
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        error "check: $open_pins supply pins have no net"
    }
    # Cells from global placement are off the rows, so only the grid is whole then
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }

    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            error "check: macro $name is turned to [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check: macro $name leaves the core"
        }
        foreach other $boxes {
            lassign $other other_name left bottom right top
            if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                error "check: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Tool-specific steps, if the tools folder has any for this point of the flow
proc run_hook {name} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        puts "hook $name"
        uplevel #0 [list source $hook]
    }
}

proc find_macros {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Tracks as the kit defines them, moved so that they stay put in absolute
# coordinates when the die's origin is not at zero
proc make_kit_tracks {} {
    set die [[ord::get_db_block] getDieArea]
    set x0 [expr {[$die xMin] / 1000.0}]
    set y0 [expr {[$die yMin] / 1000.0}]
    set handle [open $::platform_dir/openRoad/make_tracks.tcl]
    foreach line [split [read $handle] \n] {
        if {![regexp {^make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
                $line -> layer x_offset x_pitch y_offset y_pitch]} {
            continue
        }
        set x_offset [expr {fmod(fmod($x_offset - $x0, $x_pitch) + $x_pitch, $x_pitch)}]
        set y_offset [expr {fmod(fmod($y_offset - $y0, $y_pitch) + $y_pitch, $y_pitch)}]
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    close $handle
}

# Slack and limits at every corner of the session, as lines for the log and
# paths in the stage's reports
proc report_corners {stage} {
    set report_dir $::build_dir/reports
    file mkdir $report_dir
    foreach view $::timing_corners {
        puts [format "timing %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" \
            $stage $view [worst_slack -max -scene $view] [total_negative_slack -max -scene $view] \
            [worst_slack -min -scene $view] [total_negative_slack -min -scene $view]]
        report_checks -path_delay max -scenes $view -group_path_count 10 -format full_clock_expanded \
            > $report_dir/${stage}_setup_$view.rpt
        report_checks -path_delay min -scenes $view -group_path_count 10 -format full_clock_expanded \
            > $report_dir/${stage}_hold_$view.rpt
        report_clock_latency -scenes $view > $report_dir/${stage}_latency_$view.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $report_dir/${stage}_electrical.rpt
    report_design_area
}

# Largest slew at a register or macro clock pin, over all corners, which
# bounds the typical one
proc report_clock_slew {} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "clock: largest clock pin slew %.1f ps at %s" $worst $where]
}

# Worst hold slack into the macros' inputs at each corner
proc report_macro_hold {master_name} {
    foreach view $::timing_corners {
        set worst 1e9
        foreach name [find_macros $master_name] {
            set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
            foreach path [find_timing_paths -to $inputs -path_delay min -scene $view] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        puts [format "timing: worst hold slack into %s inputs at %s: %.1f ps" $master_name $view $worst]
    }
}

# Mean clock arrival at the registers of every clock, corner by corner, which
# the SDC's port delays count from
proc report_clock_arrival {} {
    foreach clock [all_clocks] {
        foreach view $::timing_corners {
            puts [format "clock: mean register arrival of %s %.1f ps at %s" [get_name $clock] \
                [mean_clock_arrival [get_name $clock] $view] $view]
        }
    }
}

# Input ports whose net reaches anything but one buffer get a buffer of their
# own. Clock ports are left to the tree.
proc buffer_bare_inputs {buffer_cell} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
            || $name in $clock_ports} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 0} {
            continue
        }
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            continue
        }
        # A bus bit's brackets stay out of the new names, because sign-off's
        # extraction lost both nets of a buffer named fu_key[64]_port_buffer
        set base [string map {[ _ ] _} $name]
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -buffer_name ${base}_port_buffer -net_name ${base}_port
        puts "place: $name had no port buffer and gets one"
    }
}
