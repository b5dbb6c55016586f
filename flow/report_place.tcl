source [file join [file dirname [info script]] settings.tcl]
load_stage 4_place

set mode $::env(MODE)
set sdc [dict get [list func $::env(FUNC_SDC) capture $::env(CAPTURE_SDC)] $mode]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $sdc
check_endpoints $mode
estimate_parasitics -placement

# setup slack by clock
set file [open $reports/timing_$mode.txt w]
puts $file "placed timing at SS, mode $mode, ideal clocks, wires estimated from the placement"
puts $file "constraints $sdc"
set columns "%-14s %10s %12s %10s %10s %s"
puts $file [format $columns clock wns_ps tns_ps failing goal_ps ""]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $file [format $columns $name - - 0 - "no path"]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set goal -
  set verdict ""
  if {[dict exists $placed_slack_goal $name]} {
    set goal [dict get $placed_slack_goal $name]
    set verdict [expr {$wns >= $goal ? "met" : "missed"}]
  }
  puts $file [format $columns $name [format %.1f $wns] [format %.1f $tns] [llength $failing] $goal $verdict]
}
close $file

report_checks -path_delay max -group_path_count $worst_path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/paths_$mode.txt
