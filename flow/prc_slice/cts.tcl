# Slice clock tree

source $::env(FLOW_ROOT)/flow/prc_slice/setup.tcl

# SLVT buffers, priced on M5. In trials on the first placed netlist, trees of
# RVT and of LVT buffers came out at 312 and 283 ps of insertion at SS, against
# the 250 ps that the slice is built for; SLVT gave 231.
set clock_root_cell  BUFx24_ASAP7_75t_SL
set clock_cells      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_port       clk

# Port registers must sit within 30 ps of the mean arrival at every corner.
# A slew aim of 50 ps keeps the typical corner under its 60 ps limit.
set clock_skew_limit 20
set clock_slew_limit 50

# The SRAM clock pins are taken off the net while the tree is built and then
# hung on it beside their flops, so that the tree builder gives them no
# branch of their own
set macro_clock_pin [list $macro_master clk]

# Repair aims
set cts_setup_margin 10
set cts_hold_margin  10

source $flow_root/flow/common/cts.tcl
