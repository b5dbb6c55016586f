# the settings of synth.tcl flat, for a top or a single module with the parameters of its instance
set out $::env(SYNTH_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out $reports

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design

set kept_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend kept_cells $cell
  }
}
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

read_sdc -read_dir $::env(SYNTH_SDC_HELPERS) $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/$::env(TOP).v
report_cell_usage -flat > $reports/synth_stat.txt
