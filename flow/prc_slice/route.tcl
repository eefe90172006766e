# Slice routing on M2 to M6, with supply pins on M6

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl

# Global route capacity kept back per layer for the detailed router
set route_adjustments {M2-M6 0.25}

# Repair aims on global-route wires
set route_setup_margin 5
set route_hold_margin  5

source $flow_root/flow/common/route.tcl
