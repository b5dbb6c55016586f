# run by scripts/check_gating.sh, which sets MODE, CORNERS, DESIGN, SPEF, ROWS and PLATFORM_DIR
set mode $::env(MODE)
set design $::env(DESIGN)
set spef $::env(SPEF)
set platform_dir $::env(PLATFORM_DIR)
set top weft_tc

# libraries by corner
set corners $::env(CORNERS)
define_corners {*}$corners
set nldm $platform_dir/lib/NLDM
set macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
foreach corner $corners {
  foreach vt {LVT RVT} {
    foreach {family date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
      read_liberty -corner $corner $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the clock trees are built from SLVT buffers, and the SRAMs' clock gates are SLVT
  read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
  read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib
  # the memories have a typical view only, which serves both corners
  foreach macro $macros {
    read_liberty -corner $corner $nldm/$macro.lib
  }
}

# design
if {[string match *.def $design]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $design
} else {
  read_verilog $design
  link_design $top
}

# A routed layout is timed as the flow times it after the clock tree. The flag makes the
# port budgets refer to the mean clock arrival, and the parasitics come after the clocks.
if {$spef ne ""} {
  set ::clock_tree_built 1
}
if {[info commands utl::teeStringBegin] ne ""} {
  # read_sdc only warns where a query matches nothing, and a switch left out of an
  # exception would change the checks found
  utl::teeStringBegin
  read_sdc constraints/weft_tc_$mode.sdc
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $text]
  if {$unmatched > 0} {
    puts "error: constraints/weft_tc_$mode.sdc has $unmatched warnings of queries that match nothing"
    exit 1
  }
} else {
  read_sdc constraints/weft_tc_$mode.sdc
}
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
    puts "error: no report of the parasitic annotation"
    exit 1
  }
  puts "parasitics: $count drivers without parasitics"
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
}

# switch cells and the modes in which each must pass a clock
# The controllers' enables come from a register or a latch, so each of their AND
# cells that passes a clock must have a gating check. The pclk mux selects with
# test_mode itself, which is static in every mode.
set switches {
  u_lclk_ctrl controller {u_func_gate {func capture} u_scan_gate shift u_clock_or {func shift capture}}
  u_fclk_ctrl controller {u_func_gate {func capture} u_scan_gate shift u_clock_or {func shift capture}}
  u_pclk_mux  mux        {u_pclk_gate func u_sclk_gate {shift capture} u_clock_or {func shift capture}}
}
set gate_pins {}
foreach {switch kind cells} $switches {
  foreach {cell clocked_modes} $cells {
    set found [get_cells -quiet -hierarchical $switch?$cell?u_cell]
    set instance($switch,$cell) $found
    if {[llength $found] == 1} {
      lappend gate_pins {*}[get_pins -of_objects $found -filter "direction == input"]
    }
  }
}

# inferred gating checks, worst slack and count per cell, corner and check
foreach corner $corners {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -to $gate_pins -path_delay $delay -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 16]
    foreach path $paths {
      if {![$path is_gated_clock]} {
        continue
      }
      set pin [$path pin]
      set name [get_full_name [$pin instance]]
      set key $name,$corner,$check
      set slack [get_property $path slack]
      lappend inferred($key) [get_full_name $pin]/[$path end_transition]
      if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
      }
    }
  }
}

# one row per cell and corner
set rows [open $::env(ROWS) w]
foreach {switch kind cells} $switches {
  foreach {cell clocked_modes} $cells {
    foreach corner $corners {
      set found $instance($switch,$cell)
      set slack {setup - hold -}
      set count 0
      set failures {}
      set notes {}
      if {[llength $found] != 1} {
        lappend failures "[llength $found] cells match $switch?$cell?u_cell"
      } else {
        set name [get_full_name $found]
        set master [get_property $found ref_name]
        set is_and [string match AND* $master]
        if {!$is_and && ![string match OR* $master]} {
          lappend failures "$master is neither an AND nor an OR cell"
        }
        set missing {}
        foreach check {setup hold} {
          set key $name,$corner,$check
          if {![info exists worst($key)]} {
            lappend missing $check
            continue
          }
          dict set slack $check [format %.1f $worst($key)]
          incr count [llength [lsort -unique $inferred($key)]]
          if {$worst($key) < 0} {
            lappend failures "negative $check slack"
          }
        }

        if {$spef ne ""} {
          foreach pin [get_pins -of_objects $found] {
            set net [get_nets -of_objects $pin]
            set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
              [get_ports -quiet -of_objects $net -filter "direction == input"]]
            foreach driver $drivers {
              if {[dict exists $unannotated [get_full_name $driver]]} {
                lappend failures "no parasitics on the net at [get_name $pin]"
              }
            }
          }
        }

        set output [get_pins -of_objects $found -filter "direction == output"]
        set clocks [lsort -unique [lmap clock [get_property $output clocks] {get_name $clock}]]
        set enables {}
        foreach pin [get_pins -of_objects $found -filter "direction == input"] {
          if {[llength [get_property $pin clocks]] == 0} {
            lappend enables $pin
          }
        }
        if {[llength $clocks] == 0} {
          if {$mode in $clocked_modes} {
            lappend failures "passes no clock"
          } else {
            lappend notes "no clock at the output"
          }
        } elseif {$is_and && [llength $missing] > 0} {
          set static [expr {[llength $enables] == 1 \
            && [sta::pin_sim_logic_value [lindex $enables 0]] in {0 1}}]
          if {$kind eq "mux" && $static} {
            lappend notes "passes [join $clocks ,] with a constant select"
          } else {
            set what [expr {[llength $missing] == 2 ? "gating checks" : "a gating $missing check"}]
            lappend failures "passes [join $clocks ,] without $what"
          }
        } elseif {$count == 0} {
          lappend notes "passes [join $clocks ,], no gating check inferred"
        }
      }
      set status [expr {[llength $failures] ? "FAIL" : "pass"}]
      puts $rows [join [list $switch $cell $mode $corner {*}[dict values $slack] $count $status \
        [join [concat $failures $notes] "; "]] \t]
    }
  }
}

# integrated clock gates, one row per corner for all of them
# a gate whose enable or test enable is held high is open and has no enable check, and one with both
# held low passes nothing. every other gate must have its enable's setup and hold checks met
set gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
set checked {}
set open 0
set off 0
foreach gate $gates {
  set values [lmap enable {ENA SE} {sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$enable]}]
  if {1 in $values} {
    incr open
  } elseif {$values eq {0 0}} {
    incr off
  } else {
    lappend checked [get_pins [get_full_name $gate]/ENA]
  }
}
foreach corner $corners {
  set slack {setup - hold -}
  set count 0
  set failures {}
  set notes {}
  if {[llength $gates] == 0} {
    lappend failures "no clock gate found"
  }
  if {[llength $checked] > 0} {
    foreach {delay check} {max setup min hold} {
      set ends {}
      set least {}
      foreach path [find_timing_paths -to $checked -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [$path pin]]
        if {[dict exists $ends $pin]} {
          continue
        }
        dict set ends $pin [get_property $path slack]
        if {$least eq "" || [dict get $ends $pin] < $least} {
          set least [dict get $ends $pin]
        }
      }
      incr count [dict size $ends]
      if {$least ne ""} {
        dict set slack $check [format %.1f $least]
      }
      set unchecked [expr {[llength $checked] - [dict size $ends]}]
      if {$unchecked > 0} {
        lappend failures "$unchecked enables without a $check check"
      }
      if {$least ne "" && $least < 0} {
        lappend failures "negative $check slack"
        dict for {pin value} $ends {
          if {$value < 0} {
            puts "$mode $corner: $pin misses $check by [format %.1f [expr {-$value}]] ps"
          }
        }
      }
    }
  }
  lappend notes "[llength $checked] of [llength $gates] gates checked"
  if {$open > 0} {
    lappend notes "$open open by a held enable"
  }
  if {$off > 0} {
    lappend notes "$off held off"
  }
  set status [expr {[llength $failures] ? "FAIL" : "pass"}]
  set note [expr {[llength $failures] ? [join $failures "; "] : [join $notes "; "]}]
  puts $rows [join [list clock_gates ICG $mode $corner {*}[dict values $slack] $count $status $note] \t]
}

puts $rows end
close $rows
