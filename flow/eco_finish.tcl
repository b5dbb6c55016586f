source [file join [file dirname [info script]] settings.tcl]
load_stage 13_eco_timing

source [file join [file dirname [info script]] route_settings.tcl]

# fill, as in release 1.0
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
connect_supplies
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $results/final.v
report_design_area > $reports/final_area.txt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
