# Top grid: rails and M5 and M6 straps in the spine and strips, M8 and M9 over
# the whole die, and stacked vias from M9 down to the slices' M6 supply pins

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl
source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/pins.tcl
load_stage 1_floorplan
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]

set_voltage_domain -name CORE -power VDD -ground VSS

# The wide M6 to M7 via rule puts its V6 cuts 34 nm apart, and V6 needs 45 nm
# (V6.S.1-2-3), so the cuts are spread to this pitch
set m6_m7_cut_pitch {0.34 0.08}

# Spine, strips and the straps over the slices
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5 $core_left]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6 $core_bottom]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7 $core_left]
add_pdn_stripe -grid core -layer M8 {*}[strap_options $strap_m8 $core_bottom]
add_pdn_stripe -grid core -layer M9 {*}[strap_options $strap_m9 $core_left]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9}

# Slices: their M6 supply pins join the M7 straps, and so M8 and M9. The core
# grid stops at the slices, so the M7 and M8 straps over them belong to this
# grid.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 {*}[strap_options $strap_m7 $core_left]
add_pdn_stripe -grid slices -layer M8 {*}[strap_options $strap_m8 $core_bottom]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9}

pdngen
check_strap_clearance $edge_pin_layer $strap_clearance
check_strap_clearance M6 $strap_clearance
save_stage 2_pdn
