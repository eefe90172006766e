# Settings of the search-limit ECO: the top's own, the routed release 1.0 top
# of the same revision as the start, and the patch netlists

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl

set start_layout $::env(START_LAYOUT)
set patch_dir    $::env(PATCH_DIR)

# Repair margins on the extracted layout, as the release 1.0 top's hold stage
set eco_setup_margin 0
set eco_hold_margin  4
set input_hold_guard {lkp*_req_* 10 lkp*_rsp_ready 10}
