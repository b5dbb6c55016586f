source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set mode $::env(MODE)
load_corners $::env(ECO_FROM)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] route_settings.tcl]
set ::clock_tree_built 1
read_constraints constraints/weft_tc_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]

set cells_before [llength [[ord::get_db_block] getInsts]]
set overflow [route_globally]
estimate_parasitics -global_routing
lassign [worst_slacks] setup_before hold_before

# setup and hold in func, hold in shift, on the new cells alone. hold keeps the margin of release 1.0,
# and setup aims at 20 ps, since the new cones, placed where the locked layout left room, lost up to
# 45 ps between these global routes and the extracted wires. only new cells can change, so the larger
# margin leaves release 1.0's paths as they are. of 5, 10, 15, 20 and 30 ps tried, 20 ended best
set eco_setup_margin 20
hold_release_cells
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
} else {
  set outside [at_mean_arrival sclk]
  set_input_delay {*}$outside -min -15 [get_ports {scan_in[*]}]
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -skip_cell_moves
}
free_release_cells
legalise_changed
check_placement -verbose
set overflow [route_globally]
estimate_parasitics -global_routing
lassign [worst_slacks] setup_after hold_after

set line [format "%s: global route overflow %d; setup wns %s to %s ps, hold wns %s to %s ps; %d cells added" \
  $mode $overflow $setup_before $setup_after $hold_before $hold_after \
  [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]
puts $line
set file [open $reports/eco_repair_$mode.txt w]
puts $file $line
close $file
write_db $results/$::env(ECO_TO).odb
