source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_corners 12_eco_route

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] route_settings.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]

# the last misses, timed on the extracted wires. with both corners loaded this session reads setup
# about 10 ps better than a session of the slow corner alone, hence the setup margin. paths of
# release 1.0 meet setup by 25 ps and hold by 13 ps there, so these margins leave them as they are
set eco_setup_margin 20
set eco_hold_margin 5
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
lassign [worst_slacks] setup_before hold_before
set cells_before [llength [[ord::get_db_block] getInsts]]

global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
legalise_changed
check_placement -verbose
global_route -end_incremental
file delete $reports/eco_drc_timing.rpt
detailed_route -output_drc $reports/eco_drc_timing.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna_timing.rpt]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
lassign [worst_slacks] setup_after hold_after
set markers 0
if {[file exists $reports/eco_drc_timing.rpt]} {
  set file [open $reports/eco_drc_timing.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set line [format "extracted, func, both corners in one session: setup wns %s to %s ps, hold wns %s to %s ps; %d cells added; %d violations, %d antenna violations" \
  $setup_before $setup_after $hold_before $hold_after \
  [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $markers $antennas]
puts $line
set file [open $reports/eco_timing.txt w]
puts $file $line
close $file
if {$markers > 0 || $antennas > 0} {
  puts "error: the routes of the timing repair are not clean"
  exit 1
}
write_db $results/13_eco_timing.odb
