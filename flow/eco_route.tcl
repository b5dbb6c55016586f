source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 11_eco_repair
source [file join [file dirname [info script]] route_settings.tcl]

set block [ord::get_db_block]

# nets whose pins changed since release 1.0 lose their wires; the rest keep theirs
set start {}
set file [open $results/eco_start_pins.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lindex $line 1]
}
close $file
set touched {}
dict for {name pins} [pin_lists] {
  if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
    lappend touched $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "nets to route again: [llength $touched]"

# routes of the touched nets, then their wires
global_route -start_incremental -allow_congestion
global_route -end_incremental
set overflow [last_overflow]
file delete $reports/eco_drc_route.rpt
detailed_route -output_drc $reports/eco_drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# antennas, repaired by diodes and routed again
set antennas [check_antennas -report_file $reports/eco_antenna_route.rpt]
if {$antennas > 0} {
  repair_antennas
  legalise_changed
  detailed_route -output_drc $reports/eco_drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna_route.rpt]
}
set markers 0
if {[file exists $reports/eco_drc_route.rpt]} {
  set file [open $reports/eco_drc_route.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set line "eco route: [llength $touched] nets routed again, $markers violations, $antennas antenna violations"
puts $line
set file [open $reports/eco_route.txt w]
puts $file $line
foreach name $touched {
  puts $file "net $name"
}
close $file
write_db $results/12_eco_route.odb
