# Slice final files

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl
source $flow_root/flow/common/finish.tcl
