include = ["signoff/weft_tc.limits.toml", "signoff/feed_points.toml", "signoff/weft_tc.setup.toml"]
name = "weft_tc_eco"
design = "eco/design.json"

[files]
# the patched rtl's netlist, with the registers that synthesis gave another suffix named as in release
# 1.0's layout, since the equivalence check pairs registers by their full names
synth = "build/eco/flow/synth/weft_tc_named.v"
def = "build/eco/flow/results/final.def"
gds = "build/eco/flow/results/final.gds"

# release 1.0's routed layout is the start; the ECO changes cells and wires inside the same outline
# and keeps every port, pin shape and pin place
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 2 is an ECO on the routed database of release 1.0, so the block's abstract, and with it the chip's floorplan, must not change"

# bounds from the ECO stage's own counts, set before the sign-off run: 1,486 cells added (990 gates and
# 68 flops of the patch, 3 clock leaf buffers, the rest repair buffers), 334 removed, none resized and
# 39 moved by a site to make room for hold buffers. a first bound of 2,700 rerouted nets, from the 2,160
# nets that the stage routed again, was missed at 2,703 in a partial run, since the frozen check also
# counts the neighbours that the router moved; the cones of ready_hec_high[0] taken in since then
# add to it, so that bound is now 4,000
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 4000

# hand-off views of release 1.1, copied in by make eco-update-views

[[rebuilt]]
committed = "views/release_1_1/weft_tc.lef"
built = "build/eco/views/weft_tc.lef"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_ss.lib"
built = "build/eco/views/weft_tc_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_shift_ss.lib"
built = "build/eco/views/weft_tc_shift_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_capture_ss.lib"
built = "build/eco/views/weft_tc_capture_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_tt.lib"
built = "build/eco/views/weft_tc_tt.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_shift_tt.lib"
built = "build/eco/views/weft_tc_shift_tt.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_capture_tt.lib"
built = "build/eco/views/weft_tc_capture_tt.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_ff.lib"
built = "build/eco/views/weft_tc_ff.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_shift_ff.lib"
built = "build/eco/views/weft_tc_shift_ff.lib"

[[rebuilt]]
committed = "views/release_1_1/weft_tc_capture_ff.lib"
built = "build/eco/views/weft_tc_capture_ff.lib"
