set side $::env(SIDE)
set top $::env(TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}

# the block
# the model side instantiates the Liberty cell in a wrapper with the routed netlist's ports
proc port_declarations {netlist} {
  set file [open $netlist]
  set found {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^module $::top\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend found [list $direction [string trim $range] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  return $found
}

if {$side eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $top
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL)
  set ports [port_declarations $::env(NETLIST)]
  if {[llength $ports] == 0} {
    puts "error: no ports of $top found in $::env(NETLIST)"
    exit 1
  }
  set wrapper $out_dir/${top}_wrapper.v
  set file [open $wrapper w]
  puts $file "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction [string trim "$range $name"];"
  }
  puts $file "  $top u_block ([join [lmap port $ports {set name [lindex $port 2]; string cat .$name ($name)}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${top}_wrapper
  if {[llength [get_cells u_block]] != 1 || [get_property [get_cells u_block] ref_name] ne $top} {
    puts "error: the wrapper did not link to the model's cell $top"
    exit 1
  }
}

# constraints
# both sides read them before the clocks are propagated, so that every port budget counts from the
# clock pin. uncertainty is cleared, since the model carries none
with_output_to_variable messages {read_sdc $::env(SDC)}
set warnings [regexp -all -line {^Warning} $messages]
puts "constraints: $warnings warnings"
if {$warnings > 0} {
  puts $messages
}
if {[regexp -line {^Error} $messages] || [llength [all_clocks]] == 0} {
  puts "error: $::env(SDC) did not load\n$messages"
  exit 1
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# port paths
# each report is written as the timer's json under a line that names the port, its check and clock.
# the json keeps four digits, which is 1 ps at the 4 ns apb budgets, so every path end also gets a
# line of its times in full: target clock, data arrival, arrival at the start point, margin and
# capture clock latency
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set reports [open $out_dir/paths_$side.txt w]
set count 0

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# the command is built first, since with_output_to_variable runs it inside its own proc
proc report {label args} {
  set command [list report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json]
  with_output_to_variable text $command
  puts $::reports "@ $label"
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    set clock [$end target_clk]
    set name [expr {$clock in {NULL ""} ? "none" : [get_name $clock]}]
    puts $::reports [list = $name [ps [$end data_arrival_time]] [ps [[[$end path] start_path] arrival]] \
      [ps [$end margin]] [ps [$end target_clk_delay]]]
  }
  puts $::reports $text
  incr ::count
}

foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  report [list $port setup] -from [get_ports $port] -path_delay max
  report [list $port hold] -from [get_ports $port] -path_delay min
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach clock [all_clocks] {
    report [list $port late [get_name $clock]] -from $clock -to [get_ports $port] -path_delay max
    report [list $port early [get_name $clock]] -from $clock -to [get_ports $port] -path_delay min
  }
}
close $reports
puts "reports: $count of [llength [all_inputs]] inputs, [llength [all_outputs]] outputs and [llength [all_clocks]] clocks"
