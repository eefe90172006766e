# Hand-off views of a routed level: LEF abstract and pin order (written with
# the slow corner), and the timing view of one corner, since a session with
# several corners mixes their views

source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl

# The SDC leaves out its driving cells for views, which would otherwise count
# the clock driver into every arc
set ::writing_views 1

# Placed by default; a stage after the clock tree is timed on its tree, and
# one with a SPEF beside it on those parasitics
set abstract_stage 3_place
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set abstract_stage $::env(ABSTRACT_STAGE)
}
set ::clock_tree_built [expr {[string index $abstract_stage 0] >= 4}]
load_stage $abstract_stage

# Pin order: edge, then position along it, with layer and centre in um
proc write_pin_order {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set rows {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set gaps [list \
                    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
                set along [expr {$edge in {north south} ? $x : $y}]
                lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
                    [format %.3f [expr {$x / $scale}]] [format %.3f [expr {$y / $scale}]]]
            }
        }
    }
    set handle [open $path w]
    puts $handle "# pin edge layer x_um y_um, by edge and then along it"
    foreach edge {north east south west} {
        foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            lassign $row edge along name layer x y
            puts $handle "$name $edge $layer $x $y"
        }
    }
    close $handle
}

# The abstract's outline. The writer takes the die's upper corner as the
# size and puts the origin at 0, 0, which is wrong for revision B's top,
# whose die starts 14.04 um up so that its north, east and west pins keep
# revision A's coordinates. Such a die gets its true size, and an ORIGIN and
# FOREIGN offset that bring its lower left corner to the placement point.
proc fix_abstract_outline {path} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    if {[$die xMin] == 0 && [$die yMin] == 0} {
        return
    }
    set x [expr {[$die xMin] == 0 ? 0 : -[$die xMin] / $scale}]
    set y [expr {[$die yMin] == 0 ? 0 : -[$die yMin] / $scale}]
    set width [expr {([$die xMax] - [$die xMin]) / $scale}]
    set height [expr {([$die yMax] - [$die yMin]) / $scale}]
    set handle [open $path]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set fixed {}
    set found 0
    foreach line $lines {
        if {[regexp {^(\s*)FOREIGN (\S+) } $line -> indent name]} {
            lappend fixed "${indent}FOREIGN $name $x $y ;" "${indent}ORIGIN $x $y ;"
            incr found
        } elseif {[regexp {^(\s*)SIZE } $line -> indent]} {
            lappend fixed "${indent}SIZE $width BY $height ;"
            incr found
        } else {
            lappend fixed $line
        }
    }
    if {$found != 2} {
        error "abstract: found $found of the FOREIGN and SIZE lines in $path"
    }
    set handle [open $path w]
    puts $handle [join $fixed \n]
    close $handle
    puts "abstract: outline $width x $height um, origin $x $y"
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    fix_abstract_outline $build_dir/$design.lef
    write_pin_order $build_dir/${design}_pins.txt
}

set view [string tolower $corner]
if {[file exists $build_dir/$abstract_stage.spef]} {
    read_spef $build_dir/$abstract_stage.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
