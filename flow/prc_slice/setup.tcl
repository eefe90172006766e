# Slice settings, read by every stage and by the floorplan check

set design    prc_slice
set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set netlist   $::env(NETLIST)
set sdc_file  $::env(SDC_FILE)

set block_lefs {}
set block_libs {}

# Routing and supply layers
set signal_layers {M2 M6}
set clock_layers  {M4 M6}
set supply_pin_layer M6
set edge_pin_layer   M5

# Macro row: facing pairs around channels A and B, centre column between
set macro_master   fakeram_256x128
set macro_orients  {MY R0 MY R0}
set macro_halo     1.08
set macro_channel  17.28

# Supply straps; edge pins keep this far from an M5 strap
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 phase 0.84}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 phase 1.053}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set strap_clearance 0.1

# Pins: lookup on the south edge, everything else on the spine (north) edge
set south_ports {lkp_req_valid lkp_req_ready lkp_req_tag* lkp_req_key*
                 lkp_rsp_valid lkp_rsp_ready lkp_rsp_tag* lkp_rsp_hit lkp_rsp_result*}
set north_ports {srch_valid srch_repeat srch_credit srch_key*
                 upd_done sweep_done sweep_epoch* cnt_hit cnt_miss
                 scan_in* scan_out* scan_en rst_n clk
                 fu_credit fu_valid fu_kind* fu_noinstall fu_epoch* fu_length* fu_key* fu_result*}

# Taps
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# Scan; the slice takes its reset registered, so it has no synchronizer
set scan_chains       4
set scan_chain_base   0
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude      {}

# Placement
set place_density  0.62
set place_options  {}
set setup_margin   0.0
