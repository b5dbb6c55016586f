source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_corners 7_groute

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] route_settings.tcl]
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]
estimate_parasitics -global_routing

# the shift enable holds every register gate open. OpenSTA passes no rising edge through such a
# gate, which would leave the registers behind it out of hold repair while sign-off times them, so
# a gate without one stops the stage
set held_open 0
set shut {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "1"} {
    continue
  }
  incr held_open
  with_output_to_variable arrival {report_arrival -scene fast -digits 1 [get_pins $name/GCLK]}
  if {![regexp {\^\) r -?[0-9]} $arrival]} {
    lappend shut $name
  }
}
if {[llength $shut] > 0} {
  puts "error: [llength $shut] of $held_open clock gates held open in shift pass no rising edge, first [lindex $shut 0]"
  exit 1
}
puts "clock gates: $held_open held open by the shift enable, every one passes the rising edge"

# hold in shift
# the scan inputs count from the mean arrival of sclk at the APB registers, the quickest tree, so
# chains that start in another domain miss hold at their first flop. func times no scan port. the
# inputs arrive 15 ps early in this session alone, a margin that detailed routing takes back
set outside [at_mean_arrival sclk]
set_input_delay {*}$outside -min -15 [get_ports {scan_in[*]}]
# the test modes' crossing bound between sclk and the functional clocks also covers the scan
# inputs, whose 2 ns outside cannot meet it, so hold repair may break that setup check
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
set overflow [route_globally]
estimate_parasitics -global_routing

with_output_to_variable hold {report_worst_slack -min -digits 1}
set line [format "global route in shift: overflow %d, hold wns %.1f ps with the scan inputs 15 ps early" \
  $overflow [lindex $hold end]]
puts $line
set file [open $reports/groute_shift.txt w]
puts $file $line
close $file
write_db $results/7_groute.odb
write_def $results/7_groute.def
