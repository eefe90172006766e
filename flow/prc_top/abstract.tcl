# Top hand-off views for chip integration

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl
source $flow_root/flow/common/abstract.tcl
