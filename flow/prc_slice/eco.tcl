# Slice hold repair on the routed database

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl

# Sign-off read register-to-register hold within 2 ps of the flow's
# extraction in revision A, so 4 ps covers it
set eco_hold_margin 4

source $flow_root/flow/common/eco.tcl
