source flow/settings.tcl
source flow/clock_domains.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 60.0

read_db $results/$stage.odb
define_corners slow typical fast
foreach corner {slow typical fast} variable {SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints constraints/weft_tc_$mode.sdc
set_propagated_clock [all_clocks]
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

# arrival of each clock's rising source edge, midway between early and late, by corner
proc arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2}]
  }
  return $found
}

proc sink_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set worst 0.0
  foreach {all early late} [regexp -all -inline {[\^v] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

set file [open $reports/clock_${stage}_$mode.txt w]
set lines [list \
  "clock trees of $stage in mode $mode, parasitics $parasitics" \
  "arrival of the rising source edge at each sink, midway between early and late, from the clock's port" \
  [format "limits: insertion %.0f ps and skew %.0f ps at every corner, sink slew %.0f ps at typical" \
    $insertion_limit $skew_limit $slew_limit] \
  [format "%-6s %-14s %-8s %6s %11s %11s %9s %9s  %s" domain clock corner sinks first_ps insertion_ps skew_ps slew_ps verdict]]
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
    foreach corner {slow typical fast} {
      dict for {clock time} [arrivals $pin $corner] {
        dict lappend table "$clock $corner" $time
      }
    }
    lappend slews [sink_slew $pin typical]
  }
  set worst_slew [tcl::mathfunc::max {*}$slews]
  if {[dict exists $idle $domain]} {
    lappend lines "$domain: [dict get $idle $domain] sinks behind gates held off in $mode"
  }
  if {[dict size $table] == 0} {
    lappend lines "$domain: no clock arrives at its [llength $pins] sinks"
    incr faults
  }
  foreach key [lsort [dict keys $table]] {
    lassign $key clock corner
    set times [dict get $table $key]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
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
lappend lines "clock trees in $mode: [expr {$faults ? "$faults faults" : "every limit met"}]"
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
if {$faults} {
  exit 1
}
