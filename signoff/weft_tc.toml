include = ["signoff/weft_tc.limits.toml", "signoff/feed_points.toml", "signoff/weft_tc.setup.toml"]
design = "design.json"

# the flow's folder; -D flow=build/baseline judges another build of the same flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/weft_tc.v"
def = "$flow/results/final.def"
gds = "$flow/results/final.gds"

# hand-off views, copied in by make update-views

[[rebuilt]]
committed = "views/weft_tc.lef"
built = "build/views/weft_tc.lef"

[[rebuilt]]
committed = "views/weft_tc_ss.lib"
built = "build/views/weft_tc_ss.lib"

[[rebuilt]]
committed = "views/weft_tc_tt.lib"
built = "build/views/weft_tc_tt.lib"

[[rebuilt]]
committed = "views/weft_tc_ff.lib"
built = "build/views/weft_tc_ff.lib"
