# flat writes the netlist for layout, units keeps the hierarchy only to count cells per unit
set kind [lindex $argv 0]
set out $::env(SYNTH_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out $reports

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers stay as written, so the rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$kind eq "units"} {
  set_keep_hierarchy -all
}

read_rtl -top $::env(TOP) -parameter ROUND_UNITS=$::env(ROUND_UNITS) {*}$::env(RTL_FILES)
link_design

# the rtl instantiates kit cells only in the clock controllers and their wrappers, and these stay as written
set kept_cells {}
set kept_lines {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_* $master]} {
    lappend kept_cells $cell
    lappend kept_lines "[get_full_name $cell] $master"
  }
}
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $::env(SYNTH_SDC)

if {$kind eq "flat"} {
  synthesize -stages $out/stages
  write_netlist $out/$::env(TOP).v
  report_design_area > $reports/synth_area.txt
  report_cell_usage -flat > $reports/synth_stat.txt
  report_wns > $reports/synth_timing.txt
  report_tns >> $reports/synth_timing.txt
  report_checks -path_delay max -group_path_count 5 >> $reports/synth_timing.txt

  set file [open $reports/synth_kept.txt w]
  puts $file [join $kept_lines \n]
  close $file
  exit
}

synthesize

# cells per unit
# a unit is the first level under the top; glue logic of the top counts as (top)
set keys {cells flops macros cell_area macro_area}
foreach key $keys {
  set total($key) 0
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set slash [string first / $name]
  set unit [expr {$slash < 0 ? "(top)" : [string range $name 0 $slash-1]}]
  set master [get_property $cell ref_name]
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set area [expr {$lib_cell eq "" ? 0.0 : [get_property $lib_cell area]}]
  if {![info exists figures($unit,cells)]} {
    foreach key $keys {
      set figures($unit,$key) 0
    }
  }
  if {$master in $::env(MACROS)} {
    set kind macro
  } else {
    set kind cell
    if {[string match DFF* $master] || [string match SDF* $master]} {
      incr figures($unit,flops)
    }
  }
  incr figures($unit,${kind}s)
  set figures($unit,${kind}_area) [expr {$figures($unit,${kind}_area) + $area}]
}

set file [open $reports/synth_cells.txt w]
puts $file "$::env(TOP) with ROUND_UNITS=$::env(ROUND_UNITS), hierarchy kept for the count"
set format "%-20s %8s %7s %7s %14s %15s"
puts $file [format $format unit cells flops macros cell_area_um2 macro_area_um2]
set unit_names [lsort -unique [lmap entry [array names figures] {lindex [split $entry ,] 0}]]
foreach unit [lsort -dictionary $unit_names] {
  set row {}
  foreach key $keys {
    set value $figures($unit,$key)
    set total($key) [expr {$total($key) + $value}]
    lappend row [expr {[string match *area $key] ? [format %.1f $value] : $value}]
  }
  puts $file [format $format $unit {*}$row]
}
set row {}
foreach key $keys {
  lappend row [expr {[string match *area $key] ? [format %.1f $total($key)] : $total($key)}]
}
puts $file [format $format total {*}$row]
close $file
