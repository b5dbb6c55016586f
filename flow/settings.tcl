# platform
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set top $::env(TOP)
set flow_dir $::env(FLOW_DIR)
set results $flow_dir/results
set reports $flow_dir/reports
file mkdir $results $reports

# layers
set max_layer M7
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# floorplan
# the specification's 56% holds for the routed layout, within a point. the plan aims half a point
# above it, so that the die stays within the 30,000 um2 goal with the 2.16 um core margin
set utilization_goal 0.56
set utilization 0.565
set aspect 1.6
set core_margin 2.16
# macros sit on the M4 track pitch, so their pins meet the tracks
set macro_grid_y 0.048
set macro_grid_x 0.432
# routed cells over the scan netlist's, taps and fill aside: 5.7% in run 07, and a little more for
# the larger hold margin
set tree_repair_growth 0.065
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set macro_keepout 1.08
# the logic in front of macro pins needs rows of 14 um between the keep-outs, or it gets no taps
set pin_channel 16.416
set tap_row_min_width 14.0
set hold_buffers_per_pin 5
set hold_buffer BUFx2_ASAP7_75t_R
set engine_unit u_engine
set engine_column_min 45.0
set engine_density 0.55
set tap_distance 25
set pin_edge_margin 2.0

# macro groups, each macro's port taken from its instance name
set regfile_master fakeregfile_128x64
set regfile_port_regexp {u_ring([01])_}
set key_master fakeram_256x128
set key_port_regexp {u_key([01])}
set map_master fakeram_256x64
set map_port_regexp {u_packer([01])}

# pins by edge, as glob patterns over port names
set west_pins {fclk frst_n s_axis_*}
set east_pins {lrst_n tx0_* tx1_* bwm_*}
set south_pins {lclk pclk sclk prst_n apb_* test_mode scan_en test_capture_* scan_in* scan_out*}
set middle_south_pin lclk
set entry_pin test_mode

# power grid
set supply_voltage 0.63
set ir_drop_share 0.025
# the currents that the sign-off check draws: the cells' power in the routed workload, and each
# SRAM's typical view with the 1.5 mW that the check adds to it. 168 mA a rail in all, against
# the 88.6 mA that the first plan took with the requirements' 1.5 mW an SRAM
set macro_power_mw 6.77
set cell_current_ma 39.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.096
# ohm per square, from the platform's resistance per um at each layer's least width
set m1_ohm_per_sq [expr {70.4175 * 0.018}]
set m2_ohm_per_sq [expr {46.2311 * 0.018}]
set m5_ohm_per_sq [expr {19.3005 * 0.024}]
set m6_ohm_per_sq [expr {11.8619 * 0.032}]
set m7_ohm_per_sq [expr {12.5311 * 0.032}]
# ohm per cut, V1 to V4 stacked under a strap, and V6
set rail_stack_ohm [expr {3 * 17.2 + 11.8}]
set v6_ohm 8.2
set m6_m7_cut_pitch {0.34 0.08}

# scan
set scan_enable_port scan_en
set scan_exclude_pattern *u_ctrl_sel*

# placement
set place_density 0.62
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set worst_path_count 20
set placed_slack_goal {lclk -40 fclk -50}

# timing repair, in ps
# hold is repaired to 15 ps at the fast corner in func and shift. detailed routing took 6.5 ps from
# the global route's estimate in run 07, and a chip that times the block flat reads hold inside it
# up to 6 ps worse than the block alone
set setup_margin 5
set hold_margin 15

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_libraries
}

proc check_macros {names} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set track [expr {round(0.048 * $dbu)}]
  set faults {}
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend faults "$name is $orient, not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box yMin] % $track != 0} {
      lappend faults "$name puts its pins off the M4 tracks"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "error: macro $fault"
  }
  if {[llength $faults] > 0} {
    exit 1
  }
  puts "macros: [llength $names] legal"
}

# read_sdc only warns where a query matches nothing, so the warnings are counted here
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $text]
  if {$unmatched > 0} {
    puts "error: $sdc has $unmatched warnings of queries that match nothing"
    exit 1
  }
}

# check_setup also lists endpoints that only a set_max_delay times, so each one it names is looked
# up again, and only those without any timed path count
proc check_endpoints {mode} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set text [utl::teeStringEnd]
  set untimed {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {[llength $objects] == 0 || [llength [find_timing_paths -to $objects -path_delay max]] == 0} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    puts "error: [llength $untimed] unconstrained endpoints in $mode, first [lindex $untimed 0]"
    exit 1
  }
  puts "endpoints: every endpoint of $mode is timed"
}
