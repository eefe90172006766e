# Flat timing of prc_top with each slice copy read from its own netlist and parasitics

set flow_root [file dirname [file dirname [file normalize [info script]]]]

# Inputs
set mode $::env(MODE)
set corner $::env(CORNER)
set top_layout $::env(TOP_LAYOUT)
set slice_layout $::env(SLICE_LAYOUT)
set out_dir $::env(OUT_DIR)
set sdc_file $flow_root/constraints/prc_top_$mode.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc_file $::env(SDC_FILE)
}
set top_spef $top_layout/6_final.spef
set slice_spef $slice_layout/6_final.spef
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
    set slice_spef $::env(SLICE_SPEF)
}
set accepted {}
if {[info exists ::env(SDC_ACCEPTED)]} {
    set accepted $::env(SDC_ACCEPTED)
}
file mkdir $out_dir
set summary_file $out_dir/summary.txt
file delete -force $summary_file

# The summary holds one row for the table of all sessions: mode, corner,
# verdict, then setup and hold as worst slack, TNS and violating endpoints
set problems {}
proc write_summary {verdict figures note} {
    set handle [open $::summary_file w]
    puts $handle [join [concat [list $::mode $::corner $verdict] $figures [list $note]] "\t"]
    close $handle
}

# A session that cannot finish its check fails with the reason
proc stop {reason} {
    write_summary FAIL {- - - - - -} $reason
    puts "flat_timing $::mode $::corner: FAIL ($reason)"
    exit 1
}

set inputs [list $top_layout/prc_top.v $top_spef $slice_layout/prc_slice.v $slice_spef $sdc_file]
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing input $file"
    }
}

set_thread_count $::env(THREADS)

# Kit views of this corner
# The slices are read as netlists here, not as abstracts, so the level lists stay empty
set block_lefs {}
set block_libs {}
if {[catch {source $flow_root/flow/common/platform.tcl} message]} {
    stop "kit views: $message"
}

# Both netlists, linked with the hierarchy kept so that each slice copy is an instance
read_verilog $top_layout/prc_top.v
read_verilog $slice_layout/prc_slice.v
link_design -hier prc_top

set slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[regexp {^prc_slice(_.*)?$} [get_property $cell ref_name]]} {
        lappend slices [get_full_name $cell]
    }
}
set slices [lsort -dictionary $slices]
puts "flat_timing: [llength $slices] slice copies: $slices"
if {[llength $slices] != 8} {
    stop "expected eight slice copies in the top netlist, found [llength $slices]"
}

# Parasitics of the top, then of each slice copy at its own path
if {[catch {read_spef $top_spef} message]} {
    stop "top parasitics: $message"
}
foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} {
        stop "parasitics of $slice: $message"
    }
}

# Constraints of the mode, read after the tree is built so that clocks are propagated
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set output [sta::redirect_string_end]
puts $output
if {$failed} {
    stop "constraints: $message"
}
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
    if {!$known} {
        lappend problems "constraints printed: [string trim $line]"
    }
}

# Reference registers that the port delays were set from
foreach clock {clk hclk} {
    set words [at_mean_arrival $clock]
    set reference "none"
    if {[set at [lsearch $words -reference_pin]] >= 0} {
        set reference [get_full_name [lindex $words $at+1]]
    }
    puts "flat_timing: ports on $clock are timed from the arrival at $reference"
}

# The SRAM has a typical view only. The slice's own SDC derates it by 10% each
# way, but the top's SDC never sees the macro, so the derate is added here.
set sram_cells [get_lib_cells */fakeram_256x128]
if {[llength $sram_cells] == 0} {
    stop "no Liberty cell fakeram_256x128 to derate"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Annotation
# Every driver must have parasitics from one of the nine files. Outputs that
# drive no net (spare SRAM read bits, unused adder outputs, buffers of tie
# cells left without loads) have none in any SPEF and are set aside, each one
# checked for a load first.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set handle [open $out_dir/annotation.rpt]
set annotation [split [read $handle] "\n"]
close $handle
set counts {}
set dangling 0
set loaded 0
foreach line $annotation {
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $item -> count kind]} {
        dict set counts $kind $count
        continue
    }
    set pins [get_pins -quiet $item]
    if {[llength $pins] != 1} {
        stop "annotation report names '$item', which is not one pin"
    }
    set nets [get_nets -quiet -of_objects $pins]
    if {[llength $nets] == 0 || [llength [get_pins -quiet -of_objects $nets]] <= 1} {
        incr dangling
    } else {
        incr loaded
        lappend problems "driver $item has loads and lacks parasitics"
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    stop "annotation report unparsed, see $out_dir/annotation.rpt"
}
set unannotated [dict get $counts unannotated]
set partial [dict get $counts "partially unannotated"]
puts "flat_timing: $unannotated drivers without parasitics ($dangling drive no load), $partial partially annotated"
if {$dangling + $loaded != $unannotated + $partial} {
    stop "annotation report lists [expr {$dangling + $loaded}] drivers but counts [expr {$unannotated + $partial}]"
}
if {$partial > 0} {
    lappend problems "$partial drivers with parasitics on part of their net, see annotation.rpt"
}

# Unconstrained endpoints
# Top inputs that drive nothing (AHB-Lite fields that the slave ignores) are
# listed by the timer but start no path, so they are set aside by name, as the
# flow's own check does. Anything else is a gap.
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        lappend unread [$bterm getName]
    }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set output [sta::redirect_string_end]
set handle [open $out_dir/unconstrained.rpt w]
puts $handle $output
close $handle
set gaps 0
set set_aside 0
foreach line [split $output "\n"] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoints?\.$} $item]} {
        continue
    }
    if {$item in $unread} {
        incr set_aside
    } else {
        incr gaps
    }
}
puts "flat_timing: $gaps unconstrained endpoints, $set_aside unread inputs set aside"
if {$gaps > 0} {
    lappend problems "$gaps unconstrained endpoints, see unconstrained.rpt"
}

# Slack, TNS and violating endpoints on each side
array set side_name {max setup min hold}
foreach side {max min} {
    set name $side_name($side)
    set worst($name) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set violators($name) [sta::endpoint_violation_count $side]
    with_output_to_variable text {report_tns -$side -digits 2}
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> tns($name)]} {
        stop "report_tns -$side printed '[string trim $text]'"
    }
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        stop "no $name path found"
    }
    set first [lindex $ends 0]
    set start_point($name) [get_full_name [get_property $first startpoint]]
    set end_point($name) [get_full_name [get_property $first endpoint]]

    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1 \
        > $out_dir/${name}_paths.rpt
    report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 \
        -format end -digits 1 > $out_dir/${name}_ends.rpt
}

# Worst slack by level
# Among the 5000 worst endpoints of each side, the worst that ends in the top's
# own logic and in each slice copy. A level that does not appear has more slack
# than the last endpoint listed.
set handle [open $out_dir/levels.rpt w]
foreach side {max min} {
    set name $side_name($side)
    array unset level_worst
    set ends [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set level prc_top
        regexp {^(u_slice[0-9]+)/} $endpoint -> level
        set slack [get_property $end slack]
        if {![info exists level_worst($level)] || $slack < [lindex $level_worst($level) 0]} {
            set level_worst($level) [list $slack $endpoint]
        }
    }
    set last [get_property [lindex $ends end] slack]
    puts $handle "$name: [llength $ends] worst endpoints, the last at [format %.1f $last] ps"
    foreach level [lsort -dictionary [array names level_worst]] {
        lassign $level_worst($level) slack endpoint
        puts $handle [format "  %-10s %8.1f ps  %s" $level $slack $endpoint]
    }
}
close $handle

# Verdict
foreach name {setup hold} {
    if {$worst($name) < 0} {
        lappend problems "$name slack [format %.1f $worst($name)] ps"
    }
}
set figures [format "setup %.1f ps (TNS %s, %d ends), hold %.1f ps (TNS %s, %d ends)" \
    $worst(setup) $tns(setup) $violators(setup) $worst(hold) $tns(hold) $violators(hold)]
set handle [open $out_dir/paths.txt w]
foreach name {setup hold} {
    puts $handle "$name: $start_point($name) -> $end_point($name)"
}
close $handle
set row {}
foreach name {setup hold} {
    lappend row [format %.1f $worst($name)] $tns($name) $violators($name)
}
set verdict [expr {[llength $problems] > 0 ? "FAIL" : "PASS"}]
write_summary $verdict $row [join $problems "; "]
puts "setup path: $start_point(setup) -> $end_point(setup)"
puts "hold path: $start_point(hold) -> $end_point(hold)"
puts "flat_timing $mode $corner: $verdict $figures[expr {$verdict eq "FAIL" ? "; [join $problems {; }]" : ""}]"
if {$verdict ne "PASS"} {
    exit 1
}
