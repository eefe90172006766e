# Outline of both levels, revision A or B; the floorplan description derives it (Sizes)

# Stated numbers (um, um2). The cell area and flop count are the slice's first
# synthesis of the full RTL, before scan.
set slice_cell_area  3504.4
set slice_flop_count 6313
set util_target(A)   0.51
set util_target(B)   0.56
set slice_height(A)  153.36
set spine_height     44.28
set strip_height     2.16
set core_inset       0.54
set slice_channel    8.64
set block_margin     3.456

# Each scan flop is 0.0729 um2 larger than its DFFHQN; taps and end caps take
# about half a percent of the core
set scan_growth 0.0729
set tap_share   0.005

# Grids: a row pair, and the common step of sites and of the M3, M5 and M7 tracks
set y_step 0.54
set x_step 1.728

proc snap_near {value step} {
    set units [expr {round($step * 1000)}]
    return [expr {round(round($value * 1000.0) / double($units)) * $units / 1000.0}]
}

proc snap_up {value step} {
    set units [expr {round($step * 1000)}]
    return [expr {int(ceil(round($value * 1000.0) / double($units))) * $units / 1000.0}]
}

proc snap_down {value step} {
    set units [expr {round($step * 1000)}]
    return [expr {int(floor(round($value * 1000.0) / double($units))) * $units / 1000.0}]
}

# Area to place: cells after scan swap, and the four SRAMs
set sram [[ord::get_db] findMaster fakeram_256x128]
set macro_width  [expr {[$sram getWidth] / 1000.0}]
set macro_height [expr {[$sram getHeight] / 1000.0}]
set sized_area [expr {$slice_cell_area + $slice_flop_count * $scan_growth + 4 * $macro_width * $macro_height}]

# Slice width from the area at the revision A target
set core_height [expr {$slice_height(A) - 2 * $core_inset}]
set core_area [expr {$sized_area / ($util_target(A) - $tap_share)}]
set slice_width [snap_near [expr {$core_area / $core_height + 2 * $core_inset}] $x_step]

# Revision B keeps the width and takes its height from the area at its target
set core_width [expr {$slice_width - 2 * $core_inset}]
set core_area [expr {$sized_area / ($util_target(B) - $tap_share)}]
set slice_height(B) [snap_near [expr {$core_area / $core_width + 2 * $core_inset}] $y_step]
set south_move [expr {$slice_height(A) - $slice_height(B)}]

# Block; revision B must move the south edge by about 4 % of its height
set block_width [expr {2 * $block_margin + 4 * $slice_width + 3 * $slice_channel}]
set block_height [expr {2 * ($core_inset + $strip_height + $slice_height(A)) + $spine_height}]
set south_shift [expr {$south_move / $block_height}]
if {$south_shift < 0.035 || $south_shift > 0.045} {
    error "outline: revision B moves the south edge by [format %.2f [expr {100 * $south_shift}]] % of the block height"
}

# Die and core boxes; revision B keeps the north edge and moves the south edge up
set revision $::env(REVISION)
set slice_die [list 0 0 $slice_width $slice_height($revision)]
set slice_core [list $core_inset $core_inset \
    [expr {$slice_width - $core_inset}] [expr {$slice_height($revision) - $core_inset}]]
set block_bottom [expr {$revision eq "B" ? $south_move : 0.0}]
set block_die [list 0 $block_bottom $block_width $block_height]
set block_core [list $core_inset [expr {$block_bottom + $core_inset}] \
    [expr {$block_width - $core_inset}] [expr {$block_height - $core_inset}]]

# Spine band of revision A, which holds every west pin in both revisions
set spine_bottom [expr {$core_inset + $strip_height + $slice_height(A)}]
set spine_top [expr {$spine_bottom + $spine_height}]

proc report_outline {} {
    foreach name {revision sized_area slice_width slice_height(A) slice_height(B) south_move \
                  block_width block_height spine_bottom spine_top} {
        set value [set ::$name]
        if {[string is double -strict $value]} {
            set value [format %.3f $value]
        }
        puts [format "outline %-16s %s" $name $value]
    }
    puts [format "outline %-16s %.2f %%" south_shift [expr {100.0 * $::south_shift}]]
}
