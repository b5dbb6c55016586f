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

# scan enable in capture
# the fall of scan_en at each kind of pin that it reaches, against the bound in the capture constraints,
# at both corners
if {$mode eq "capture"} {
  set kinds {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    set pin_name [get_property $pin lib_pin_name]
    switch -glob [get_property $cell ref_name] {
      SDFH* {set kind "scan flop $pin_name"}
      ICG* {set kind "clock gate $pin_name"}
      fake* {set kind "memory $pin_name"}
      default {
        set kind [expr {[string match *u_ctrl_sel* [get_full_name $cell]] ? "controller $pin_name" : "other $pin_name"}]
      }
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 -1e9 1e9]
    }
    lassign [dict get $kinds $kind] count latest least
    dict set kinds $kind [list [incr count] [expr {max($latest, $arrival)}] [expr {min($least, $slack)}]]
  }
  set file [open $reports/scan_enable_$corner.txt w]
  puts $file "fall of scan_en in capture at the $corner corner, from the pin, against 2,411.25 ps less setup"
  puts $file [format "%-22s %7s %17s %14s" pins count latest_arrival_ps least_slack_ps]
  set worst 1e9
  dict for {kind figures} $kinds {
    lassign $figures count latest least
    puts $file [format "%-22s %7d %17.1f %14.1f" $kind $count $latest $least]
    set worst [expr {min($worst, $least)}]
  }
  if {[dict size $kinds] == 0} {
    puts $file "scan enable: no path from scan_en"
    close $file
    exit 1
  }
  puts $file [format "scan enable: least slack %.1f ps over %d kinds of pin" $worst [dict size $kinds]]
  close $file
}
