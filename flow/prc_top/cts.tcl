# Top clock tree: the eight slice clock pins, whose views give their own
# insertion delay, balanced against the top's registers along the spine

source $::env(FLOW_ROOT)/flow/prc_top/setup.tcl

# SLVT buffers, priced on M5, as in the slice
set clock_root_cell  BUFx24_ASAP7_75t_SL
set clock_cells      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_skew_limit 20
set clock_slew_limit 50

# The tree balances a slice's clock pin by the longest latency in the slice's
# view, but the slice's registers sit nearer their mean, about 30 ps earlier
# at SS. We put one RVT BUFx2 before each slice clock pin. In two revision A
# layouts the slices' registers then came within 21 ps of the top's mean at
# every corner, against 25 to 41 ps early without it (pin arrival plus the
# slice's own mean latency, so an estimate until flat timing is run).
set block_clock_delay {prc_slice clk BUFx2_ASAP7_75t_R}

# Repair aims
set cts_setup_margin 10
set cts_hold_margin  10

source $flow_root/flow/common/cts.tcl
