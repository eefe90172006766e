# Slice grid: M1 and M2 rails, M5 and M6 straps, denser M5 over the SRAMs, supply pins on M6

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl
source $flow_root/flow/common/stage.tcl
source $flow_root/flow/common/platform.tcl
source $flow_root/flow/common/pins.tcl
load_stage 1_floorplan
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5 $core_left]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6 $core_bottom]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their supply pins are horizontal M4 bars, crossed by M5. The core straps
# run up to the macro edge, so that the last rail before the row cut has its vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 {*}[strap_options $macro_strap_m5 0]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_strap_clearance $edge_pin_layer $strap_clearance
save_stage 2_pdn
