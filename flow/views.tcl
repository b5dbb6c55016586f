source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
read_db $results/final.odb

# abstract
# every layer in use is blocked over the whole die, since M1 to M7 are full inside the block
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  exit
}

# netlist with the taps and fill, for layout-versus-schematic at the chip
if {$view eq "physical"} {
  write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
  exit
}

# libraries
# a timing model is written with its own corner loaded alone, because with several corners the fast
# model takes the slow clock-to-output and hides hold misses at the top
set corner_libs {ss SLOW_LIB_FILES tt TYPICAL_LIB_FILES ff FAST_LIB_FILES}
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  foreach lib $::env([dict get $corner_libs $corner]) {
    read_liberty $lib
  }
} else {
  define_corners {*}[dict keys $corner_libs]
  dict for {corner variable} $corner_libs {
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

# parasitics and constraints
source $platform_dir/setRC.tcl
read_spef $results/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# timing model
if {$view eq "liberty"} {
  set model $views_dir/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner $model

  # the model carries no operating conditions, so those of the corner's first cell library are put in
  set kit [open [lindex $::env([dict get $corner_libs $corner]) 0]]
  set conditions {}
  while {[gets $kit line] >= 0} {
    if {[llength $conditions] || [regexp {^\s*operating_conditions\s*\(} $line]} {
      lappend conditions $line
    }
    if {[regexp {^\s*default_operating_conditions} $line]} {
      break
    }
  }
  close $kit
  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  set at [lsearch -regexp $lines {^\s*nom_voltage\s*:}]
  if {$at < 0 || [llength $conditions] == 0} {
    puts "error: no operating conditions to put into $model"
    exit 1
  }
  set file [open $model w]
  puts -nonewline $file [join [linsert $lines [expr {$at + 1}] {*}$conditions] \n]
  close $file
  exit
}

# constraints as plain sdc
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}

# worst slack by corner, check and clock, to compare the written constraints with the project's
set file [open $::env(SLACK_OUT) w]
foreach corner [dict keys $corner_libs] {
  foreach check {max min} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set worst [find_timing_paths -path_group $name -path_delay $check -group_path_count 1 -scenes $corner]
      set slack [expr {[llength $worst] ? [format %.2f [get_property [lindex $worst 0] slack]] : "-"}]
      puts $file "$corner $check $name $slack"
    }
  }
}
close $file
