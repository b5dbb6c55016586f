source [file join [file dirname [info script]] settings.tcl]
load_stage 3_scan

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $layout_dont_use

global_placement -timing_driven -density $place_density

# the legalizer takes the engine column's density limit for a hard blockage
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
check_macros $macros

connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}
check_endpoints func

report_design_area > $reports/utilization.txt
check_routability -report_file $reports/congestion.rpt > $reports/congestion.txt

write_db $results/4_place.odb
write_def $results/4_place.def
write_verilog -remove_cells [list $tap_cell] $results/4_place.v
