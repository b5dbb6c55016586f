include = ["signoff/weft_tc.limits.toml", "signoff/feed_points.toml", "signoff/weft_tc.setup.toml"]
design = "design.json"

# the flow's folder; -D flow=build/baseline judges another build of the same flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/weft_tc.v"
def = "$flow/results/final.def"
gds = "$flow/results/final.gds"

# hand-off views of release 2.0 in all three modes, copied in by make update-views

[[rebuilt]]
committed = "views/weft_tc.lef"
built = "build/views/weft_tc.lef"

[[rebuilt]]
committed = "views/weft_tc_ss.lib"
built = "build/views/weft_tc_ss.lib"

[[rebuilt]]
committed = "views/weft_tc_shift_ss.lib"
built = "build/views/weft_tc_shift_ss.lib"

[[rebuilt]]
committed = "views/weft_tc_capture_ss.lib"
built = "build/views/weft_tc_capture_ss.lib"

[[rebuilt]]
committed = "views/weft_tc_tt.lib"
built = "build/views/weft_tc_tt.lib"

[[rebuilt]]
committed = "views/weft_tc_shift_tt.lib"
built = "build/views/weft_tc_shift_tt.lib"

[[rebuilt]]
committed = "views/weft_tc_capture_tt.lib"
built = "build/views/weft_tc_capture_tt.lib"

[[rebuilt]]
committed = "views/weft_tc_ff.lib"
built = "build/views/weft_tc_ff.lib"

[[rebuilt]]
committed = "views/weft_tc_shift_ff.lib"
built = "build/views/weft_tc_shift_ff.lib"

[[rebuilt]]
committed = "views/weft_tc_capture_ff.lib"
built = "build/views/weft_tc_capture_ff.lib"

# release 2.0: clock gating for power. the baseline is revision 2 built with release 1.1's flow, without
# a clock gate (run 16): 105.81 mW in the workload run at SS, of which the cells take 24.58 mW. the cells
# must draw at least 20% less on the same workload, at most 19.66 mW; the macros' share of the saving rests
# on their typical-only views and is an estimate

[[goal]]
figure = "power_mw"
max = 70

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.66
