# Top routing on M2 to M7, with M8 and M9 for the grid alone

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl

# Global route capacity kept back per layer for the detailed router
set route_adjustments {M2-M7 0.25}

# Repair aims on global-route wires
# Hold is not repaired here. On the top's long clock wires the global routes
# read the registers' latest clock 74 ps later than the tree stage did and
# 90 ps later than the extracted layout (638 ps against 564 and 548 at SS,
# revision A), so repair here added 6,000 hold buffers against misses that
# the extraction did not show, and their delay cost setup on the lookup ports.
# The tree stage's repair and the ECO stage on extracted parasitics hold it.
set route_setup_margin 5
set route_hold_margin  {}

source $flow_root/flow/common/route.tcl
