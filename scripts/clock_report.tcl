source flow/settings.tcl
source flow/clock_domains.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 60.0

# one corner a session, because with several loaded the generated scan clocks take the slow
# corner's latency up to their source pins at the other corners too
read_db $results/$stage.odb
foreach lib $::env([dict get {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES} $corner]) {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/weft_tc_$mode.sdc
set_propagated_clock [all_clocks]

# planted fault for the report's own test: clock cells and wires made faster on the early side only,
# which widens the spread between the earliest and latest arrivals
set report_dir $reports
if {[info exists ::env(PLANTED_EARLY_DERATE)]} {
  set_timing_derate -early -clock $::env(PLANTED_EARLY_DERATE)
  set report_dir $reports/planted
  file mkdir $report_dir
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# a clock gate whose enable and test enable are both held low in this mode passes no clock, so the
# sinks behind it are left out of the tree's figures and counted apart
proc held_off {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $::clock_roots [$source getName]]} {
      return 0
    }
    if {[is_clock_gate $source]} {
      set values [lmap enable {ENA SE} {
        sta::pin_sim_logic_value [get_pins "[$source getName]/$enable"]
      }]
      if {$values eq {0 0}} {
        return 1
      }
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# sinks of each tree: registers, latches and SRAM clock pins behind a controller, gated or not
set block [ord::get_db_block]
set sinks {}
set idle {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
  } elseif {[is_register $inst] && [$inst findITerm CLK] ne "NULL"} {
    set pins CLK
  }
  foreach pin $pins {
    set domain [clock_domain $inst $pin]
    if {$domain eq ""} {
      continue
    }
    if {[held_off $inst $pin]} {
      dict incr idle $domain
    } else {
      dict lappend sinks $domain [get_pins "[$inst getName]/$pin"]
    }
  }
}

# early and late arrival of each clock's rising source edge, with the derates of the constraints
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [list $early $late]
  }
  return $found
}

proc sink_slew {pin} {
  with_output_to_variable text [list report_slews -digits 3 $pin]
  set worst 0.0
  foreach {all early late} [regexp -all -inline {[\^v] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

set file [open $report_dir/clock_${stage}_${mode}_$corner.txt w]
set lines [list \
  "clock trees of $stage in mode $mode at the $corner corner, parasitics $parasitics" \
  "arrivals of the rising source edge at each sink from the clock's port, with the derates of the constraints" \
  "insertion is the latest late arrival, skew the latest late less the earliest early arrival" \
  [format "limits: insertion %.0f ps and skew %.0f ps at every corner, sink slew %.0f ps at typical" \
    $insertion_limit $skew_limit $slew_limit] \
  [format "%-6s %-14s %-8s %6s %11s %11s %9s %9s  %s" domain clock corner sinks early_ps insertion_ps skew_ps slew_ps verdict]]
set faults 0
foreach domain [lsort -unique [dict values $clock_roots]] {
  if {![dict exists $sinks $domain]} {
    lappend lines "$domain: no sink found behind its controller"
    incr faults
  }
}
foreach domain [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $domain]
  set table {}
  set slews {}
  foreach pin $pins {
    dict for {clock times} [arrivals $pin] {
      dict lappend table $clock $times
    }
    if {$corner eq "typical"} {
      lappend slews [sink_slew $pin]
    }
  }
  set worst_slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0.0}]
  if {[dict exists $idle $domain]} {
    lappend lines "$domain: [dict get $idle $domain] sinks behind gates held off in $mode"
  }
  if {[dict size $table] == 0} {
    lappend lines "$domain: no clock arrives at its [llength $pins] sinks"
    incr faults
  }
  foreach clock [lsort [dict keys $table]] {
    set times [dict get $table $clock]
    set first [tcl::mathfunc::min {*}[lmap pair $times {lindex $pair 0}]]
    set last [tcl::mathfunc::max {*}[lmap pair $times {lindex $pair 1}]]
    set skew [expr {$last - $first}]
    set notes {}
    if {$last > $insertion_limit} {
      lappend notes "insertion over"
    }
    if {$skew > $skew_limit} {
      lappend notes "skew over"
    }
    if {[llength $times] != [llength $pins]} {
      lappend notes "reaches [llength $times] of [llength $pins] sinks"
    }
    set slew_text -
    if {$corner eq "typical"} {
      set slew_text [format %.1f $worst_slew]
      if {$worst_slew > $slew_limit} {
        lappend notes "slew over"
      }
    }
    set verdict [expr {[llength $notes] ? [join $notes ", "] : "met"}]
    if {[llength $notes]} {
      incr faults
    }
    lappend lines [format "%-6s %-14s %-8s %6d %11.1f %11.1f %9.1f %9s  %s" $domain $clock $corner \
      [llength $times] $first $last $skew $slew_text $verdict]
  }
}
lappend lines "clock trees in $mode at $corner: [expr {$faults ? "$faults faults" : "every limit met"}]"
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
if {$faults} {
  exit 1
}
