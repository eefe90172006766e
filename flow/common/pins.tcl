# Edge pins: ports in a stated order, spread over the free tracks of an edge

proc ordered_ports {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend matched $name
            }
        }
        if {[llength $matched] == 0} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Offset of a strap pattern from the start of its grid. A phase counts from
# zero, so that the straps stay put when the grid starts elsewhere.
proc strap_offset {spec origin} {
    if {![dict exists $spec phase]} {
        return [dict get $spec offset]
    }
    set pitch [dict get $spec pitch]
    set offset [expr {fmod(fmod([dict get $spec phase] - $origin, $pitch) + $pitch, $pitch)}]
    return [expr {round($offset * 1000) / 1000.0}]
}

proc strap_options {spec origin} {
    return [list -width [dict get $spec width] -spacing [dict get $spec spacing] \
        -pitch [dict get $spec pitch] -offset [strap_offset $spec $origin]]
}

# VDD and VSS spans of one strap pattern between two coordinates
proc strap_spans {spec origin last} {
    set width [dict get $spec width]
    set spacing [dict get $spec spacing]
    set pitch [dict get $spec pitch]
    set spans {}
    for {set x [expr {$origin + [strap_offset $spec $origin]}]} {$x < $last} {set x [expr {$x + $pitch}]} {
        lappend spans $x [expr {$x + $width}]
        lappend spans [expr {$x + $width + $spacing}] [expr {$x + 2 * $width + $spacing}]
    }
    return $spans
}

# Free tracks of a layer within a span, away from supply straps: x positions
# of a vertical layer's tracks, or y positions of a horizontal one's
proc free_tracks {layer first last straps clearance} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set tracks {}
    for {set k 0} {$k < $count} {incr k} {
        set position [expr {($origin + $k * $step) / 1000.0}]
        if {$position < $first || $position > $last} {
            continue
        }
        set clear 1
        foreach {low high} $straps {
            if {$position > $low - $clearance && $position < $high + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $position
        }
    }
    return $tracks
}

# Ports spread evenly over free tracks along one edge; fixed is the other
# coordinate, the edge's own
proc place_edge_pins {ports tracks layer fixed} {
    set count [llength $ports]
    set room [llength $tracks]
    if {$count > $room} {
        error "pins: $count pins for $room free tracks on $layer"
    }
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set index 0
    foreach port $ports {
        set position [lindex $tracks [expr {int(($index + 0.5) * $room / $count)}]]
        set location [expr {$vertical ? [list $position $fixed] : [list $fixed $position]}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Every signal port must have a placed pin
proc check_pins_placed {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing] > 0} {
        error "pins: no pin for [llength $missing] ports, such as [lrange $missing 0 4]"
    }
}

# No edge pin may touch a supply wire on its own layer
proc check_strap_clearance {layer clearance} {
    set block [ord::get_db_block]
    set wires {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend wires [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set gap [expr {round($clearance * 1000)}]
    set clashes 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                foreach wire $wires {
                    lassign $wire left right bottom top
                    if {[$box xMax] + $gap > $left && [$box xMin] - $gap < $right &&
                        [$box yMax] + $gap > $bottom && [$box yMin] - $gap < $top} {
                        puts "pins: [$bterm getName] is within $clearance um of a supply wire"
                        incr clashes
                        break
                    }
                }
            }
        }
    }
    if {$clashes > 0} {
        error "pins: $clashes pins too close to supply wires on $layer"
    }
}
