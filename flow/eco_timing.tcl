source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set corner $::env(CORNER)
set check [dict get {slow setup fast hold} $corner]
read_db $results/$::env(ECO_FROM).odb
foreach lib $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] route_settings.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]

# the last misses, on extracted wires and with one corner loaded, setup at SS and hold at FF, as the
# sign-off command times them. the global routes guessed up to 90 ps too well for the new cones
set margin [dict get {setup 20 hold 5} $check]
# the timer reads the extracted wires from a written SPEF, as the final reports do; read straight from
# the extraction they gave 100 ps more setup slack on the new cones
proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results/eco_timing.spef
  read_spef $::results/eco_timing.spef
}

proc worst {check} {
  with_output_to_variable text {report_worst_slack -[dict get {setup max hold min} $check] -digits 1}
  return [lindex $text end]
}

set cells_before [llength [[ord::get_db_block] getInsts]]
extract
set before [worst $check]
set rounds 0
set markers 0
set antennas 0
while {[worst $check] < $margin && $rounds < 3} {
  incr rounds
  global_route -start_incremental -allow_congestion
  hold_release_cells
  if {$check eq "setup"} {
    repair_design
    repair_timing -setup -setup_margin $margin -skip_cell_moves
  } else {
    repair_timing -hold -hold_margin $margin -skip_cell_moves
  }
  free_release_cells
  legalise_changed
  check_placement -verbose
  global_route -end_incremental
  file delete $reports/eco_drc_timing.rpt
  detailed_route -output_drc $reports/eco_drc_timing.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna_timing_$corner.rpt]
  set markers 0
  if {[file exists $reports/eco_drc_timing.rpt]} {
    set file [open $reports/eco_drc_timing.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  extract
}

# a miss that the new cells alone cannot mend goes to the cells of the failing paths, release 1.0's too
set touched_rounds 0
while {$check eq "setup" && [worst $check] < 0 && $touched_rounds < 2} {
  incr touched_rounds
  incr rounds
  global_route -start_incremental -allow_congestion
  repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves
  legalise_changed
  check_placement -verbose
  global_route -end_incremental
  file delete $reports/eco_drc_timing.rpt
  detailed_route -output_drc $reports/eco_drc_timing.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna_timing_$corner.rpt]
  set markers 0
  if {[file exists $reports/eco_drc_timing.rpt]} {
    set file [open $reports/eco_drc_timing.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  extract
}

set line [format "extracted, func, %s at %s: worst %s ps before, %s ps after %d rounds (%d on failing paths' own cells); %d cells added; %d violations, %d antenna violations" \
  $check [string toupper [dict get {slow ss fast ff} $corner]] $before [worst $check] $rounds $touched_rounds \
  [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] $markers $antennas]
puts $line
set file [open $reports/eco_timing_$corner.txt w]
puts $file $line
close $file
if {$markers > 0 || $antennas > 0} {
  puts "error: the routes of the timing repair are not clean"
  exit 1
}
write_db $results/$::env(ECO_TO).odb
