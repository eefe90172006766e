include = "signoff/prc_top.limits.toml"
name = "prc_top-$revision"
design = "designs/prc_top.json"

# Outline revision: A (51% utilization) or B (56%), from one netlist. The
# slice's timing views can be given empty (-D slice_lib_ss=) for an early run
# before the slice is placed.
[vars]
revision = "A"
slice_lib_ss = "build/prc_slice/layout/rev$revision/prc_slice_ss.lib"
slice_lib_tt = "build/prc_slice/layout/rev$revision/prc_slice_tt.lib"
slice_lib_ff = "build/prc_slice/layout/rev$revision/prc_slice_ff.lib"

[files]
synth = "build/prc_top/synth/prc_top.v"
def = "build/prc_top/layout/rev$revision/prc_top.def"
gds = "build/prc_top/layout/rev$revision/prc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_top_shift.sdc"]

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
scheme = "synchroniser"
from = ["u_ahb_slave.request$*", "u_registers.acknowledge$*", "u_reset.registers_ready$*"]
reason = "request and acknowledge levels of the register handshake, and the core-ready level that the AHB slave watches, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_index*", "u_ahb_slave.request_write*", "u_ahb_slave.request_data*", "u_registers.read_data*"]
reason = "register index, write bit and write data are held from the request's rising edge until the acknowledge, and read data until the request falls; the far side takes them only on its synchronized request or acknowledge"

# AHB-Lite fields that the slave has no use for: it serves single 32-bit
# accesses, so burst type, protection and the SEQ/NONSEQ distinction are not
# read, and its only writable register bits are bit 0 of CTRL and of
# COUNTER_CLEAR
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the AHB-Lite slave serves single 32-bit accesses and has writable bits only at bit 0"

# Reset faults that the bench must catch: a transfer in the first cycle after
# hresetn, and the first lookup, search and update after rst_n
[[fault]]
patch = "tests/faults/ahb_first_access_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ahb_first_access_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_lookup_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_lookup_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_search_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_search_stale.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_update_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/first_clear_unwritten.patch"
fails = "bench"

# The timing views kept in views/ equal those of this layout
[[rebuilt]]
committed = "views/rev$revision/prc_top/prc_top_ss.lib"
built = "build/prc_top/layout/rev$revision/prc_top_ss.lib"

[[rebuilt]]
committed = "views/rev$revision/prc_top/prc_top_tt.lib"
built = "build/prc_top/layout/rev$revision/prc_top_tt.lib"

[[rebuilt]]
committed = "views/rev$revision/prc_top/prc_top_ff.lib"
built = "build/prc_top/layout/rev$revision/prc_top_ff.lib"
