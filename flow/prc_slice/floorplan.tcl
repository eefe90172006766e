# Slice floorplan: outline, macro row, edge pins, taps and scan flops

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl
source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/scan.tcl
source $flow_root/flow/common/pins.tcl
load_netlist
source $flow_root/flow/common/outline.tcl
report_outline

initialize_floorplan -die_area $slice_die -core_area $slice_core -site asap7sc7p5t
make_kit_tracks
connect_supplies
run_hook prc_slice_floorplan

# Macro row
lassign $slice_core core_left core_bottom core_right core_top
set macros [find_macros $macro_master]
if {[llength $macros] != 4} {
    error "floorplan: expected four $macro_master macros, found [llength $macros]"
}

# Macro origins sit on a 0.432 um step (sites, M3 and M5 tracks) and a 2.16 um
# step (rows and M4 tracks), so that every SRAM pin lands on an M4 track
set x_grid 0.432
set y_grid 2.16
set way_left(0) [snap_up [expr {$core_left + $macro_halo}] $x_grid]
set way_left(1) [snap_up [expr {$way_left(0) + $macro_width + $macro_channel}] $x_grid]
set way_left(3) [snap_down [expr {$core_right - $macro_halo - $macro_width}] $x_grid]
set way_left(2) [snap_down [expr {$way_left(3) - $macro_channel - $macro_width}] $x_grid]
set macro_bottom [snap_near [expr {($core_bottom + $core_top - $macro_height) / 2}] $y_grid]
set centre_column [expr {$way_left(2) - $way_left(1) - $macro_width}]
puts [format "floorplan: macros at y %.3f, channels %.3f and %.3f, centre column %.3f" \
    $macro_bottom [expr {$way_left(1) - $way_left(0) - $macro_width}] \
    [expr {$way_left(3) - $way_left(2) - $macro_width}] $centre_column]
if {$centre_column < $macro_channel} {
    error "floorplan: centre column of $centre_column um is narrower than a channel"
}

foreach way {0 1 2 3} name $macros orient $macro_orients {
    place_macro -macro_name $name -location [list $way_left($way) $macro_bottom] \
        -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts "floorplan: way $way is $name, $orient"
}

# Edge pins between the M5 straps, spread evenly in the order given
set straps [strap_spans $strap_m5 $core_left $core_right]
set tracks [free_tracks $edge_pin_layer $core_left $core_right $straps $strap_clearance]
place_edge_pins [ordered_ports $south_ports] $tracks $edge_pin_layer [lindex $slice_die 1]
place_edge_pins [ordered_ports $north_ports] $tracks $edge_pin_layer [lindex $slice_die 3]

# Taps, also in the channels beside the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

swap_scan_flops
save_stage 1_floorplan
