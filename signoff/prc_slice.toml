include = "signoff/prc_slice.limits.toml"
name = "prc_slice-$revision"
design = "designs/prc_slice.json"

# Outline revision: A (51% utilization) or B (56%), from one netlist
[vars]
revision = "A"

[files]
synth = "build/prc_slice/synth/prc_slice.v"
def = "build/prc_slice/layout/rev$revision/prc_slice.def"
gds = "build/prc_slice/layout/rev$revision/prc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/prc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prc_slice_shift.sdc"]

[timing]
max_slew_ns = 0.16

# Port budgets, derived from the top's at the slow corner (sta on the SS RVT
# cells DFFHQNx1 and BUFx4). The lookup ports face the die edge behind the
# top's port-buffer strip. The top allows 320 ps outside its pins. A strip
# buffer adds 32 ps into a slice input and 60 ps from a slice output into the
# 10 fF load at the pin, so inputs get 352 ps and outputs 380 ps, rounded up to
# 360 and 400.
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The spine ports, the column reset and the scan ports meet the top's register
# stage at the slice's spine edge. Outside the slice an input sees that
# register's clock to output (65 ps), a buffer and a short wire (40 ps) and the
# 30 ps port-skew window, 135 ps in all. An output sees the wire (40 ps), the
# register's setup (28 ps) and the window, 98 ps. Both are given 150 ps.
[[timing.port]]
name = ["rst_n", "srch_*", "fu_*", "upd_done", "sweep_*", "cnt_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The clock pin, driven like every other input
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift the top allows 3 ns outside its pins, and the chains run up to the
# full spine width (about 300 ps) to the far column. Rounded up to 4 ns, which
# still leaves the slice 6 ns of the 10 ns cycle.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops and stitched into chains after the first global placement"

# The timing views kept in views/ equal those of this layout
[[rebuilt]]
committed = "views/rev$revision/prc_slice/prc_slice_ss.lib"
built = "build/prc_slice/layout/rev$revision/prc_slice_ss.lib"

[[rebuilt]]
committed = "views/rev$revision/prc_slice/prc_slice_tt.lib"
built = "build/prc_slice/layout/rev$revision/prc_slice_tt.lib"

[[rebuilt]]
committed = "views/rev$revision/prc_slice/prc_slice_ff.lib"
built = "build/prc_slice/layout/rev$revision/prc_slice_ff.lib"
