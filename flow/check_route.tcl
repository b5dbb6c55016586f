source [file join [file dirname [info script]] settings.tcl]

# the router's own checker on the final layout, read afresh with the kit's abstracts
read_lef $tech_lef
foreach lef [concat $cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $results/final.def
drt::check_drc -output_file $reports/drc_final.rpt
set markers 0
if {[file exists $reports/drc_final.rpt]} {
  set file [open $reports/drc_final.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "final layout: $markers violations of the routing rules"
if {$markers > 0} {
  exit 1
}
