include = "signoff/prc_top.limits.toml"
name = "prc_top_eco-$revision"
design = "$copy/designs/prc_top.json"

# Release 1.2: the ECO on the routed top of release 1.0 (the search limit and
# the request fields' load under a fabric reset), in outline revision A or B.
# The design file, RTL and bench are the patched copy that make writes into
# build/eco (or another copy, -D copy=). The slices are release 1.0's.
[vars]
revision = "A"
copy = "build/eco"
slice_lib_ss = "build/prc_slice/layout/rev$revision/prc_slice_ss.lib"
slice_lib_tt = "build/prc_slice/layout/rev$revision/prc_slice_tt.lib"
slice_lib_ff = "build/prc_slice/layout/rev$revision/prc_slice_ff.lib"

[files]
synth = "build/prc_top_eco/synth/prc_top.v"
def = "build/prc_top_eco/layout/rev$revision/prc_top.def"
gds = "build/prc_top_eco/layout/rev$revision/prc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_top_func.sdc", "constraints/prc_top_fabric_reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top_shift.sdc", "constraints/prc_top_fabric_reset.sdc"]

[timing]
max_slew_ns = 0.16

# The slice is hardened once and placed eight times
[[macro]]
name = "prc_slice"
lef = "build/prc_slice/layout/rev$revision/prc_slice.lef"
gds = "build/prc_slice/layout/rev$revision/prc_slice.gds"
lib = { slow = "$slice_lib_ss", typical = "$slice_lib_tt", fast = "$slice_lib_ff" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into chains after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous core reset at a pin, taken through two flip-flops in each domain that uses it"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "AHB-Lite asserts hresetn at any time and releases it synchronously to hclk; the release is timed as a bus input, and an assertion reaches only the AHB slave's own flip-flops, each reset by the first edge with hresetn settled low, while the request fields that the core takes with the request load without it, which the slave's own testbench checks at every edge of its window"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request$*", "u_registers.acknowledge$*", "u_reset.registers_ready$*"]
reason = "request and acknowledge levels of the register handshake, and the core-ready level that the AHB slave watches, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index*", "u_ahb_slave.request_write*", "u_ahb_slave.request_data*", "u_registers.read_data*"]
reason = "register index, write bit and write data are held from the request's rising edge until the acknowledge, and read data until the request falls; the far side takes them only on its synchronized request or acknowledge"

# AHB-Lite fields that the slave has no use for: it serves single 32-bit
# accesses, so burst type, protection and the SEQ/NONSEQ distinction are not
# read, and its writable register bits are bit 0 of CTRL and COUNTER_CLEAR and
# bits 5:0 of SEARCH_LIMIT
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the AHB-Lite slave serves single 32-bit accesses and has writable bits only at bits 5:0"

# The ECO keeps the routed top of release 1.0: its ports, pins and their
# order, outline, placement and clock tree. The exceptions are the new
# flip-flops, which join clock leaves of their own units.
[frozen]
start = "build/prc_top/layout/rev$revision/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ahb_slave.request_data[*", "u_registers.data[*", "u_registers.search_limit*",
    "u_merge_table.open_count*", "u_merge_table.at_limit*",
]
reason = "the 23 flip-flops of the search limit are new clock sinks, each on a clock leaf of its own unit"

# Reset faults that the bench must catch on release 1.1, planted in rtl/ and
# carried into the patched copy by its rebuild. The two AHB faults are placed
# where the ECO's patch still applies over them.
[[fault]]
patch = "tests/faults/eco_ahb_first_access_ignored.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_ahb_first_access_dropped.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_lookup_dropped.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_lookup_stale.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_search_dropped.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_search_stale.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_update_dropped.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_clear_ignored.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/first_clear_unwritten.patch"
build = "make eco-copy"
fails = "bench"

# The timing views of release 1.1 kept in views/ equal those of this layout
[[rebuilt]]
committed = "views/rev$revision/prc_top_eco/prc_top_ss.lib"
built = "build/prc_top_eco/layout/rev$revision/prc_top_ss.lib"

[[rebuilt]]
committed = "views/rev$revision/prc_top_eco/prc_top_tt.lib"
built = "build/prc_top_eco/layout/rev$revision/prc_top_tt.lib"

[[rebuilt]]
committed = "views/rev$revision/prc_top_eco/prc_top_ff.lib"
built = "build/prc_top_eco/layout/rev$revision/prc_top_ff.lib"

# The ECO's own targets: the patch's cells and no more than a few repair
# buffers, and no cell of the start removed or moved. Release 1.1's ECO added
# 178 cells as sign-off counts them, and release 1.2's adds 186 in revision A.
[[goal]]
figure = "cells_added"
max = 190

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults of the search limit itself, planted in the ECO's patch: the first
# write after a fabric reset ignored, the first write after a core reset
# dropped, and the limit kept through a core reset
[[fault]]
patch = "tests/faults/limit_first_write_after_fabric_reset_ignored.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/limit_first_write_after_core_reset_dropped.patch"
build = "make eco-copy"
fails = "bench"

[[fault]]
patch = "tests/faults/limit_kept_by_core_reset.patch"
build = "make eco-copy"
fails = "bench"
