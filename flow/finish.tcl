source [file join [file dirname [info script]] settings.tcl]
load_stage 8_route

source [file join [file dirname [info script]] route_settings.tcl]

# fill
# plain fillers only, since decap cells put in after routing can break spacing to the wires, and in
# every threshold voltage, since a gap takes the implant of the cells beside it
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

# final database, layout and netlist
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $results/final.v
report_design_area > $reports/final_area.txt

# parasitics for the timing reports, after the layout is written because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
