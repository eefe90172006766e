# Global-route usage of the top's spine band, layer by layer, from the saved
# global route of one revision

set layout $::env(TOP_LAYOUT)
read_db $layout/5_1_global.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# The spine lies between the slice rows: from the top of the south row to
# the bottom of the north row
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set low [$die yMin]
set high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "prc_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set low [expr {max($low, [$box yMax])}]
    } else {
        set high [expr {min($high, [$box yMin])}]
    }
}
if {$low == [$die yMin] || $high == [$die yMax]} {
    error "spine congestion: no slice rows found on either side of the middle"
}
set spine_bottom [expr {$low / $scale}]
set spine_top [expr {$high / $scale}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "spine congestion: $layout/5_1_global.odb holds no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# Gcell rows whose span lies inside the spine band
set rows {}
for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
    if {[lindex $grid_y $y] >= $low && [lindex $grid_y [expr {$y + 1}]] <= $high} {
        lappend rows $y
    }
}
if {[llength $rows] == 0} {
    error "spine congestion: no gcell row lies inside the spine band"
}

puts [format "spine band %.3f to %.3f um, %d gcell rows of %d columns" \
    $spine_bottom $spine_top [llength $rows] [expr {[llength $grid_x] - 1}]]
puts [format "%-6s %9s %9s %9s %9s %9s  %s" layer capacity usage worst over_90 over_100 "worst gcell (x, y um)"]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set capacity 0.0
    set usage 0.0
    set worst -1.0
    set worst_at {}
    set over_90 0
    set over_100 0
    set cells 0
    foreach y $rows {
        for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
            set cap [$grid getCapacity $layer $x $y]
            set use [$grid getUsage $layer $x $y]
            set capacity [expr {$capacity + $cap}]
            set usage [expr {$usage + $use}]
            if {$cap <= 0} {
                continue
            }
            incr cells
            set ratio [expr {$use / $cap}]
            if {$ratio > 0.9} { incr over_90 }
            if {$ratio > 1.0} { incr over_100 }
            if {$ratio > $worst} {
                set worst $ratio
                set worst_at [format "%.2f, %.2f" [expr {[lindex $grid_x $x] / $scale}] [expr {[lindex $grid_y $y] / $scale}]]
            }
        }
    }
    if {$cells == 0} {
        puts [format "%-6s %9s %9s %9s %9s %9s  %s" $name 0 0 - - - "no routing capacity"]
        continue
    }
    puts [format "%-6s %9.0f %9.0f %8.0f%% %9d %9d  %s" $name $capacity $usage [expr {100.0 * $worst}] $over_90 $over_100 $worst_at]
}
