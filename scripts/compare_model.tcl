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
# the model has no pins inside, so a clock generated there (sclk_lane in the test modes) becomes a
# virtual clock of its master's period, which the constraints can still name and which reaches no port
if {$side eq "model"} {
  rename create_generated_clock create_generated_clock_on_pins
  proc create_generated_clock {args} {
    if {[llength [lindex $args end]]} {
      return [create_generated_clock_on_pins {*}$args]
    }
    set name [lindex $args [lsearch -exact $args -name]+1]
    set source [get_full_name [lindex $args [lsearch -exact $args -source]+1]]
    foreach clock [all_clocks] {
      if {[get_full_name [lindex [get_property $clock sources] 0]] eq $source} {
        dict set ::virtual_clocks $name [get_name $clock]
        return [create_clock -name $name -period [get_property $clock period]]
      }
    }
    error "no clock at $source to take $name from"
  }
}

# the model cannot say that a switch passes lclk or sclk_lane but never both, since it relates the arcs
# of sclk_lane to sclk. both sides take such a group as the asynchronous crossings are, bounded by a
# period and without hold checks, and compare the setup arcs behind it
rename set_clock_groups set_clock_groups_as_written
proc set_clock_groups {args} {
  if {"-logically_exclusive" ni $args} {
    return [set_clock_groups_as_written {*}$args]
  }
  set groups {}
  foreach word $args next [lrange $args 1 end] {
    if {$word eq "-group"} {
      lappend groups $next
    }
  }
  foreach launch $groups {
    foreach capture $groups {
      if {$launch ne $capture} {
        set bound [get_property [lindex [get_clocks $capture] 0] period]
        set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}
set virtual_clocks {}
with_output_to_variable messages {set ::sdc_failed [catch {read_sdc $::env(SDC)} ::sdc_error]}
set warnings [regexp -all -line {^Warning} $messages]
puts "constraints: $warnings warnings, [dict size $virtual_clocks] generated clocks made virtual ($virtual_clocks)"
if {$warnings > 0} {
  puts $messages
}
if {$sdc_failed || [regexp -line {^Error} $messages] || [llength [all_clocks]] == 0} {
  puts "error: $::env(SDC) did not load: [expr {$sdc_failed ? $sdc_error : {}}]\n$messages"
  exit 1
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# gates held open by scan_en
# this timer passes no rising edge through an integrated gate whose test enable is held at 1, so in
# shift the netlist would show no path to the registers behind the register gates. their test enable
# is set to 0 here, which leaves the functional enable free and times the clock through the gate as
# the model and the sign-off timer do
set opened 0
if {$side eq "netlist"} {
  foreach cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set test_pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
      set_case_analysis 0 $test_pin
      incr opened
    }
  }
}
puts "clock gates: $opened held open by their test enable, timed through the clock"

# clocks by port
# the model knows only the clock ports, so a clock generated inside the block (sclk_lane in the test
# modes) is reported under the port clock that it is derived from
set clocks {}
foreach clock [all_clocks] {
  if {![dict exists $virtual_clocks [get_name $clock]]} {
    lappend clocks $clock
  }
}
set port_clocks {}
foreach clock $clocks {
  if {![get_property $clock is_generated]} {
    dict set port_clocks [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
  }
}
set owner {}
foreach clock $clocks {
  set name [get_name $clock]
  if {![get_property $clock is_generated]} {
    dict set owner $name $name
    continue
  }
  set masters {}
  foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only -trace_arcs all] {
    set pin_name [get_full_name $pin]
    if {[dict exists $port_clocks $pin_name] && [dict get $port_clocks $pin_name] ni $masters} {
      lappend masters [dict get $port_clocks $pin_name]
    }
  }
  if {[llength $masters] != 1} {
    puts "error: generated clock $name comes from [llength $masters] clock ports ($masters)"
    exit 1
  }
  dict set owner $name [lindex $masters 0]
}

# port paths
# each report is written as the timer's json under a line that names the port, its check and clock.
# the json keeps four digits, which is 1 ps at the 4 ns apb budgets, so every path end also gets a
# line of its times in full: target clock and its port clock, data arrival, arrival at the start
# point, margin and capture clock latency
set clock_ports [dict keys $port_clocks]
set reports [open $out_dir/paths_$side.txt w]
set count 0

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# the command is built first, since with_output_to_variable runs it inside its own proc
proc report {label args} {
  set command [list report_checks {*}$args -group_path_count 1 -endpoint_path_count 1 -format json]
  with_output_to_variable text $command
  # the timer puts its warnings of clocks without a common period into the report, ahead of the json
  while {[regexp {^(Warning[^\n]*)\n(.*)$} $text -> warning text]} {
    puts $warning
  }
  puts $::reports "@ $label"
  set bounds 0
  set ends 0
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    incr ends
    incr bounds [$end is_path_delay]
    set clock [$end target_clk]
    set name [expr {$clock in {NULL ""} ? "none" : [get_name $clock]}]
    set port_clock [expr {$clock in {NULL ""} ? "none" : [dict get $::owner $name]}]
    puts $::reports [list = $name $port_clock [ps [$end data_arrival_time]] [ps [[[$end path] start_path] arrival]] \
      [ps [$end margin]] [ps [$end target_clk_delay]]]
  }
  puts $::reports $text
  incr ::count
  return [expr {$ends > 0 && $bounds == $ends}]
}

foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach {check path_delay} {setup max hold min} {
    # a bound from a port without a clock (the resets) gives a flop clocked two ways the same slack
    # against both clocks, and model and netlist break that tie apart, so each clock is reported alone
    if {[report [list $port $check] -from [get_ports $port] -path_delay $path_delay]} {
      foreach name [dict values $port_clocks] {
        set capture [get_clocks [dict keys [dict filter $owner value $name]]]
        report [list $port $check] -from [get_ports $port] -to $capture -path_delay $path_delay
      }
    }
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  foreach name [dict values $port_clocks] {
    set launch [get_clocks [dict keys [dict filter $owner value $name]]]
    report [list $port late $name] -from $launch -to [get_ports $port] -path_delay max
    report [list $port early $name] -from $launch -to [get_ports $port] -path_delay min
  }
}
close $reports
puts "reports: $count of [llength [all_inputs]] inputs, [llength [all_outputs]] outputs and [dict size $port_clocks] clocks"
