# Top final files

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl
source $flow_root/flow/common/finish.tcl
