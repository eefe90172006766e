# Slice hand-off views for the top

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl
source $flow_root/flow/common/abstract.tcl
