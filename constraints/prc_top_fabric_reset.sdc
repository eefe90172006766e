# Fabric reset assertion
# AHB-Lite asserts hresetn at any time and releases it synchronously to hclk.
# The release keeps the bus's timing on both edges. The assertion keeps only
# the setup check, which bounds how far apart the slave's flip-flops see it,
# and drops hold, because it may come inside any edge's window. Every slave
# flip-flop that takes the reset is reset by the first edge with hresetn
# settled low, and the request fields that the core takes with the request
# load without it, so an assertion inside a window passes the core either no
# access or the whole access. The slave's own testbench checks the fields
# against copies of the slave reset at each edge.
set_false_path -hold -fall_from [get_ports hresetn]
