# Top hold repair on the routed database

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl

# Sign-off read register-to-register hold within 2 ps of the flow's
# extraction in revision A, so 4 ps covers it
set eco_hold_margin 4

# Lookup inputs run straight into the slices, so their hold rests on the clock
# balance alone. Sign-off takes its mean-arrival reference register and the
# slices' clock pin arrival from its own extraction, and in revision A read
# these paths 9 ps worse than the flow did (-6.7 ps against +2.2 ps at FF).
# The repair here holds them to a minimum input delay 10 ps below the SDC's,
# which only tightens the check. A guard in the earlier stages cost setup at
# SS, because hold buffers sized at FF are twice as slow there, and the
# same ports have about 25 ps of setup slack.
set input_hold_guard {lkp*_req_* 10 lkp*_rsp_ready 10}

source $flow_root/flow/common/eco.tcl
