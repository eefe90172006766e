# Placement figures: area, slack at the slow corner and a congestion estimate

set report_dir $build_dir/reports
file mkdir $report_dir

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $report_dir/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/3_place_electrical.rpt

# Global route of the saved placement, for its overflow only; nothing after it is saved
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt

# Overflow per layer from the global route's own grid: gcells over capacity,
# the tracks by which they are over, and the share of all tracks in use
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
lassign [split [join $signal_layers -] -] lowest highest
set first [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
set last [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
set total_over 0
for {set level $first} {$level <= $last} {incr level} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    set over 0
    set excess 0.0
    set capacity 0.0
    set usage 0.0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set available [$grid getCapacity $layer $column $row]
            set used [$grid getUsage $layer $column $row]
            set capacity [expr {$capacity + $available}]
            set usage [expr {$usage + $used}]
            if {$used > $available} {
                incr over
                set excess [expr {$excess + $used - $available}]
            }
        }
    }
    incr total_over $over
    puts [format "congestion %s: %d gcells over capacity by %.0f tracks, %.1f %% of tracks in use" \
        [$layer getName] $over $excess [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
}
puts "congestion: $total_over gcells over capacity on [join $signal_layers -]"
