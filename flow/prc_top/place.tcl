# Top placement

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl
source $flow_root/flow/common/place.tcl
