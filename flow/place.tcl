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

# clock controllers
# each controller stands just inside the core beside its functional clock pin, and legalization
# finds its cells sites there. left to the placer, the fclk controller went to the test pins on the
# south edge, 100 um from the fclk pin on the west edge, and fclk crossed that distance twice
set controller_pins {u_lclk_ctrl lclk u_fclk_ctrl fclk u_pclk_mux pclk}
set dbu [$block getDefUnits]
set core [$block getCoreArea]
dict for {controller port} $controller_pins {
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$controller.*" [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts [format "%s: %d cells moved beside %s at %.2f %.2f" $controller $moved $port \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
