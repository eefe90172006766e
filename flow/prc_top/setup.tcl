# Top settings, read by every stage and by the floorplan check

set design    prc_top
set flow_root $::env(FLOW_ROOT)
set build_dir $::env(BUILD_DIR)
set netlist   $::env(NETLIST)
set sdc_file  $::env(SDC_FILE)

# The placed slice of the same revision, as a LEF abstract and a slow-corner view
set slice_layout $::env(SLICE_LAYOUT)
set block_lefs [list $slice_layout/prc_slice.lef]
set block_libs [list $slice_layout/prc_slice_ss.lib]

# Routing and supply layers
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set supply_pin_layer M9
set edge_pin_layer   M5
set west_pin_layers  {M4 M6}

# Slices: south row as drawn, north row mirrored about the x axis
set slice_master  prc_slice
# Rows stop this far from a slice: the channels and side margins keep none, so
# the top's cells sit in the spine and the two strips only
set slice_halo    {4.32 0.54}
set south_orient  R0
set north_orient  MX

# Supply straps: the spine's own M5 and M6, and M8 and M9 over everything.
# The M5 straps stand at half the slice's pitch, because each feeds the rails
# through one stack of small vias, and at 5.4 um the spine's rails dropped
# 2.24% against the top's 2.2% (1.36% at 2.7 um).
# Phases count from the die's x and y origin of revision A, so that straps,
# and the pins kept clear of them, stay put in revision B.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 phase 0.84}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 phase 1.053}
# M7 straps lie under the M9 straps, centred, and carry the current from the
# M6 straps and slice pins up through M8. A stack straight from M6 to M9 left
# M7 landings as wide as M9's 1.6 um, against M7's widest 0.64 um (M7.W.2).
# 0.544 um is an odd multiple of M7's 32 nm minimum, as M7.W.3 wants.
set strap_m7 {width 0.544 spacing 2.056 pitch 10.8 phase 2.528}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 phase 2.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 phase 2.0}
set strap_clearance 0.1

# West pins, south to north, within the spine band of revision A
set west_ports {scan_en scan_in* scan_out*
                hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*
                hclk hresetn clk rst_n
                tcam_req_valid tcam_req_ready tcam_req_id* tcam_req_key*
                tcam_rsp_valid tcam_rsp_ready tcam_rsp_id* tcam_rsp_length* tcam_rsp_result*
                upd_req_valid upd_req_ready upd_req_length* upd_req_key* upd_ack_valid upd_ack_ready}
set west_pin_margin 1.08

# Taps
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# Scan: the top's own flops form chains 16 to 19. The synchronizer stages,
# the only registers named stage1 and stage2, stay off every chain.
set scan_chains       4
set scan_chain_base   16
set scan_enable       scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_flop_map     {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude      {*.stage1* *.stage2*}

# Placement
# The spine's centre holds the merge table and the arbiter root. Lower densities
# spread them and lengthen the spine's wires, higher ones crowd the centre; 0.55
# gave the least overflow of the densities tried, 0.40 to 0.70.
set place_density  0.55
set place_options  {}
set setup_margin   0.0
