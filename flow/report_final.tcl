source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {slow max fast min} $corner]
read_db $results/final.odb
foreach lib $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/weft_tc_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# worst and total slack by clock, setup at the slow corner and hold at the fast one
set file [open $reports/final_timing_${mode}_$corner.txt w]
puts $file "routed timing of mode $mode at the $corner corner, [dict get {max setup min hold} $check] checks, parasitics extracted"
set columns "%-14s %10s %12s %8s"
puts $file [format $columns clock wns_ps tns_ps failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -path_delay $check -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $file [format $columns $name - - 0]
    continue
  }
  set failing [find_timing_paths -path_group $name -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $file [format $columns $name [format %.1f [get_property [lindex $worst 0] slack]] [format %.1f $tns] \
    [llength $failing]]
}
with_output_to_variable worst [list report_worst_slack -$check -digits 1]
with_output_to_variable total [list report_tns -$check -digits 1]
puts $file "design: [string trim $worst], [string trim $total]"
close $file
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/final_paths_${mode}_$corner.txt
