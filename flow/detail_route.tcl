source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners 7_groute

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] route_settings.tcl]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]
estimate_parasitics -global_routing

# detailed routing only from a clean global route with timing within reach
set overflow [last_overflow]
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
set setup_wns [lindex $setup end]
set hold_wns [lindex $hold end]
set line [format "global route: overflow %d, setup wns %.1f ps, hold wns %.1f ps" $overflow $setup_wns $hold_wns]
puts $line
set file [open $reports/groute.txt w]
puts $file $line
close $file
set setup_floor -40.0
set hold_floor -10.0
if {$overflow > 0 || $setup_wns < $setup_floor || $hold_wns < $hold_floor} {
  puts "error: the global route is not ready for detailed routing (overflow 0, setup $setup_floor ps and hold $hold_floor ps at least)"
  exit 1
}

# antennas
set antennas [check_antennas -report_file $reports/antenna_groute.rpt]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
# the register files' supply bars on M4 reach past the macros' obstruction to 24 nm from the
# signal pins, and wires led into that strip leave spacing faults at nearly every pin. the strips
# are added to the abstract's obstruction, which the database keeps from here on, and the check of
# the final layout reads the kit's abstract again
set regfile [[ord::get_db] findMaster $regfile_master]
set m4 [[[ord::get_db] getTech] findLayer M4]
set dbu [[ord::get_db_block] getDefUnits]
foreach {left right} {0.024 0.1 8.26 8.336} {
  odb::dbBox_create $regfile $m4 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [$regfile getHeight]
}
file delete $reports/drc_route.rpt
detailed_route -output_drc $reports/drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $reports/drc_route.rpt]} {
  set file [open $reports/drc_route.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $reports/antenna_route.rpt]
set line "detailed route: $markers violations, $antennas antenna violations"
puts $line
set file [open $reports/route.txt w]
puts $file $line
close $file
write_db $results/8_route.odb
