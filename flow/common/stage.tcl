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
    if {[string trim $output] ne ""} {
        puts $output
        error "constraints: reading $::sdc_file printed the lines above"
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
    if {[string trim $output] ne ""} {
        puts $output
        error "check: the constraints leave the gaps listed above"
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
