# Top floorplan: outline, slice rows about the spine, edge pins, taps and scan flops

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl
source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/scan.tcl
source $flow_root/flow/common/pins.tcl
load_netlist
source $flow_root/flow/common/outline.tcl
report_outline

initialize_floorplan -die_area $block_die -core_area $block_core -site asap7sc7p5t
make_kit_tracks
connect_supplies
run_hook prc_top_floorplan
set block [ord::get_db_block]
lassign $block_core core_left core_bottom core_right core_top

# Slice s is the one that lookup port s feeds
foreach name [find_macros $slice_master] {
    set inst [$block findInst $name]
    set net [[$inst findITerm lkp_req_valid] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^lkp([0-7])_req_valid$} [$bterm getName] -> index]} {
            set slice($index) $inst
        }
    }
}
if {[array size slice] != 8} {
    error "floorplan: found [array size slice] slices on the lookup ports, not eight"
}

# The abstract must be the slice of this revision
set master [[ord::get_db] findMaster $slice_master]
set abstract_width [expr {[$master getWidth] / 1000.0}]
set abstract_height [expr {[$master getHeight] / 1000.0}]
if {abs($abstract_width - $slice_width) > 0.001 || abs($abstract_height - $slice_height($revision)) > 0.001} {
    error "floorplan: the slice abstract is $abstract_width x $abstract_height, the outline wants\
        $slice_width x $slice_height($revision)"
}

# Slice rows: slices 4 to 7 above the south strip, 0 to 3 below the north strip
set south_row [expr {$block_bottom + $core_inset + $strip_height}]
set north_row [expr {$block_height - $core_inset - $strip_height - $slice_height($revision)}]
for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    set x [expr {$block_margin + $column * ($slice_width + $slice_channel)}]
    if {$index < 4} {
        set location [list $x $north_row]
        set orient $north_orient
    } else {
        set location [list $x $south_row]
        set orient $south_orient
    }
    place_macro -macro_name [$slice($index) getName] -location $location -orientation $orient -exact
    $slice($index) setPlacementStatus FIRM
    puts "floorplan: slice $index is [$slice($index) getName] at $location, $orient"
}

# Lookup pins on the die edge straight across the strip from their slice pins,
# on the nearest M5 track clear of the spine's straps
set straps [strap_spans $strap_m5 $core_left $core_right]
set tracks [free_tracks $edge_pin_layer $core_left $core_right $straps $strap_clearance]
for {set index 0} {$index < 8} {incr index} {
    set edge_y [expr {$index < 4 ? $block_height : $block_bottom}]
    foreach port [ordered_ports [list lkp${index}_*]] {
        set slice_pin ""
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[$iterm getInst] eq $slice($index)} {
                set slice_pin $iterm
            }
        }
        if {$slice_pin eq ""} {
            error "floorplan: $port does not go straight to slice $index"
        }
        set box [$slice_pin getBBox]
        set want [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set best -1
        set distance 1e9
        foreach position $tracks {
            if {abs($position - $want) < $distance && ![info exists taken($position)]} {
                set best $position
                set distance [expr {abs($position - $want)}]
            }
        }
        set taken($best) 1
        place_pin -pin_name $port -layer $edge_pin_layer -location [list $best $edge_y] -force_to_die_boundary
    }
}

# West pins within the spine band of revision A, alternating M4 and M6
set first [expr {$spine_bottom + $west_pin_margin}]
set last [expr {$spine_top - $west_pin_margin}]
set ports [ordered_ports $west_ports]
foreach layer $west_pin_layers parity {0 1} {
    set straps {}
    if {$layer eq "M6"} {
        set straps [strap_spans $strap_m6 $core_bottom $core_top]
    }
    set tracks [free_tracks $layer $first $last $straps $strap_clearance]
    set share {}
    foreach port $ports index [lsearch -all $ports *] {
        if {$index % 2 == $parity} {
            lappend share $port
        }
    }
    place_edge_pins $share $tracks $layer 0
}
check_pins_placed

# Taps in the spine and the strips
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $slice_halo 0] -halo_width_y [lindex $slice_halo 1]

swap_scan_flops
save_stage 1_floorplan
