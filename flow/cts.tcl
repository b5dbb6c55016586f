source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]

load_corners 5_scan_stitch [list $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set block [ord::get_db_block]
source $platform_dir/setRC.tcl
# the platform's clock wire is far more resistive than M5, where the trees run
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] route_settings.tcl]
read_constraints $::env(FUNC_SDC)
set_dont_use $layout_dont_use

# port buffers
buffer_ports

# the SRAM clock pins leave the trees while they are built, or the builder gives them a tree of
# their own that runs well ahead of the registers. an SRAM behind its own clock gate leaves with
# the gate's clock pin, and the pins that the gate drives stay on it
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set sink $iterm
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
      set gate [$driver getInst]
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $driver && ![[[$load getInst] getMaster] isBlock]} {
          puts "error: [$gate getName] clocks [[$load getInst] getName] beside SRAMs"
          exit 1
        }
      }
      set sink [$gate findITerm CLK]
    }
    if {[lsearch -exact $macro_clocks $sink] < 0} {
      lappend macro_clocks $sink [$sink getNet]
      $sink disconnect
    }
  }
}

# clock gates take the LVT twin of their drive, which is some 10 ps quicker than RVT and whose
# library every session reads. the builder then balances gated branches with the cell they keep
set gate_cells {ICGx5p33DC ICGx6p67DC ICGx8DC}
set gate_vt L
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+)_ASAP7_75t_(\w+)$} $master -> cell vt] || $cell ni $gate_cells} {
      puts "error: [$inst getName] is $master, not one of the drive-compensated gates $gate_cells"
      exit 1
    }
    if {$vt ne $gate_vt} {
      replace_cell [$inst getName] ${cell}_ASAP7_75t_$gate_vt
    }
  }
}

# switches
# the switch cells take their LVT twins, and each OR the next drive up for the root buffer it feeds.
# in RVT the two cells took 62 ps of fclk's insertion at the slow corner. they are kept from the
# repair below, which put the scan gates, untimed in func, back to RVT
set switch_cells {u_func_gate AND2x2 u_scan_gate AND2x2 u_pclk_gate AND2x2 u_sclk_gate AND2x2 u_clock_or OR2x4}
set switches {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_lclk_ctrl|u_fclk_ctrl|u_pclk_mux)\.(\w+)\.u_cell$} [$inst getName] -> switch part]
      && [dict exists $switch_cells $part]} {
    replace_cell [$inst getName] [dict get $switch_cells $part]_ASAP7_75t_L
    lappend switches $inst
  }
}

# the controllers stay where placement put them, beside their clock pins. left free, the builder
# moved each one's output gates into its domain and left the scan gate by the pins, which put 150 um
# of wire and 170 ps more into sclk's way to the trees
set controller_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_lclk_ctrl|u_fclk_ctrl|u_pclk_mux)\.} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend controller_cells $inst
  }
}

# trees
# sclk clocks only the controllers' enable latches in func. built with the rest, its tree was
# balanced against the domain trees behind the controllers and delayed them by 300 ps in shift
set_cts_config -skip_nets [get_nets -of_objects [get_ports sclk]]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
set tool_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $root_buffer -apply_ndr none {*}$tool_options
set tree_masters [concat $tree_buffers $root_buffer]

# loads below a net, through tree buffers, and the buffers passed
proc tree_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::tree_masters} {
      lassign [tree_loads [[$inst findITerm Y] getNet]] below passed
      lappend loads {*}$below
      lappend buffers $inst {*}$passed
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# port trees
# the builder gave each clock port a root buffer and leaf buffers in front of the controller and the
# test mux, which stand beside the pins. the leaf took 55 ps of fclk's insertion at the slow corner,
# so the root buffer drives their few pins itself
foreach port {lclk fclk pclk} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[$root getMaster] getName] ni $tree_masters} {
    puts "$port: no root buffer of the builder's"
    continue
  }
  set root_net [[$root findITerm Y] getNet]
  lassign [tree_loads $root_net] port_loads leaves
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach leaf $leaves {
    set leaf_net [[$leaf findITerm Y] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  puts "$port: [$root getName] drives [llength $port_loads] pins, [llength $leaves] leaf buffers removed"
}

# lockup latches
# each latch hangs on the leaf of the flop that launches into it. the builder had placed one on
# fclk 16 ps ahead of every register
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set launching [[driver_of [[$inst findITerm D] getNet]] getInst]
  set leaf [[$launching findITerm CLK] getNet]
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $leaf
  puts "[$inst getName] hangs on [$leaf getName] with [$launching getName]"
}


# each SRAM clock pin hangs from the net above the leaf buffer nearest to it, so that it sits as deep
# in its tree as the registers. the SRAM's gate takes the place of that leaf and moves beside the
# SRAM, and a pin without a gate gets a buffer there instead
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::tree_masters} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[is_register $inst]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# the free site nearest to the SRAM's clock pin, outside its keep-out
proc beside_macro {gate pin} {
  set macro [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] placed x y
  set dbu $::dbu
  set keepout [expr {round($::macro_keepout * $dbu)}]
  set width [[$gate getMaster] getWidth]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set left [expr {[$macro xMin] - $keepout - $width}]
    set left [expr {$left - $left % $site}]
  } else {
    set left [expr {[$macro xMax] + $keepout}]
    set left [expr {$left + ($site - $left % $site) % $site}]
  }
  set bottom [expr {$y - $y % $row}]
  return [list $left $bottom]
}

# latest rising arrival at a pin at the slow corner
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\^\) r -?[0-9.]+:(-?[0-9.]+)} $text -> late]} {
    puts "error: no clock arrives at $pin"
    exit 1
  }
  return $late
}

set dbu [$block getDefUnits]
set macro_buffers 0
set parent_arrivals {}
set macro_gate_cell ICGx8DC_ASAP7_75t_SL
set macro_gates {}
estimate_parasitics -placement
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  set gated [is_clock_gate $inst]
  if {$gated} {
    # an SRAM's gate hangs one level above the registers and reaches its SRAM some 10 ps after them
    # in LVT, so it takes the SLVT twin of the largest drive, 8 ps quicker at the slow corner
    replace_cell [$inst getName] $macro_gate_cell
    lappend macro_gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set target $load
      }
    }
    lassign [$target getAvgXY] placed x y
  } else {
    lassign [$iterm getAvgXY] placed x y
  }
  set best NULL
  foreach leaf [leaf_nets $net] {
    set driver [[driver_of $leaf] getInst]
    lassign [$driver getLocation] left bottom
    set distance [expr {abs($left - $x) + abs($bottom - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "error: [$inst getName]/[[$iterm getMTerm] getName] finds no leaf of [$net getName]"
    exit 1
  }
  set parent [[$best findITerm A] getNet]
  set above [driver_of $parent]
  set above_pin [[$above getInst] getName]/[[$above getMTerm] getName]
  if {![dict exists $parent_arrivals $above_pin]} {
    dict set parent_arrivals $above_pin [late_arrival $above_pin]
  }
  $iterm connect $parent
  if {$gated} {
    lassign [beside_macro $inst $target] left bottom
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    puts [format "%s hangs on %s beside %s, placed at %.3f %.3f" [$inst getName] [$parent getName] \
      [$best getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
    continue
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  incr macro_buffers
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_macro_$macro_buffers -net_name clock_macro_net_$macro_buffers
  puts [format "%s hangs on %s beside %s" [get_full_name $pin] [$parent getName] [$best getName]]
}

# a gate's clock pin loads the level above about five times as much as a buffer's, and with its
# wire it made one tree buffer's output 18 ps later, and every register behind it. each driver of
# a net that took SRAM clocks gets the tree buffer that brings its output closest to where it was
estimate_parasitics -placement
dict for {pin before} $parent_arrivals {
  set driver [lindex [split $pin /] 0]
  set loaded [late_arrival $pin]
  set choice {}
  foreach master $tree_masters {
    replace_cell $driver $master
    set arrival [late_arrival $pin]
    if {$choice eq "" || abs($arrival - $before) < abs([lindex $choice 1] - $before)} {
      set choice [list $master $arrival]
    }
  }
  replace_cell $driver [lindex $choice 0]
  puts [format "%s: output at %.1f ps, %.1f with the SRAM clocks, %.1f as %s" $driver $before $loaded \
    [lindex $choice 1] [lindex $choice 0]]
}

# test_mode's slew buffers
# any slew buffer that the placement's repair put on test_mode's net gives way to the port buffer
# and repeater below, which bring test_mode to the fclk controller sooner
set test_mode_net [[$block findBTerm $entry_pin] getNet]
set slew_buffers {}
foreach iterm [$test_mode_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
    lappend slew_buffers [$inst getName]
  }
}
if {[llength $slew_buffers]} {
  remove_buffers [get_cells $slew_buffers]
}
puts "$entry_pin: [llength $slew_buffers] slew buffers removed"

# buffer_ports leaves out the inputs under case analysis, and the tree builder sclk, so every input
# that drives anything but one buffer gets a buffer of its own
set port_buffer BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer $port_buffer
  if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in [list sclk $entry_pin]} {
    set buffer $root_buffer
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer -buffer_name port_[$bterm getName] \
    -net_name port_[$bterm getName]_net
  puts "[$bterm getName] gets a port buffer $buffer"
}

# repeaters from a port's buffer to the pins of the fclk controller on its net, at least one every
# 60 um, and the number of repeaters put in
set repeater_spacing 60.0
proc repeat_to_fclk_controller {port} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set far_pins {}
  foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
    if {[string match u_fclk_ctrl.* [[$iterm getInst] getName]]} {
      lappend far_pins $iterm
    }
  }
  if {[llength $far_pins] == 0} {
    puts "error: $port reaches no pin of the fclk controller"
    exit 1
  }
  lassign [$port_buffer getLocation] start_x start_y
  set end_x [expr {[tcl::mathop::+ {*}[lmap iterm $far_pins {lindex [$iterm getAvgXY] 1}]] / [llength $far_pins]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap iterm $far_pins {lindex [$iterm getAvgXY] 2}]] / [llength $far_pins]}]
  set length [expr {double(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
  set segments [expr {int(ceil($length / $::repeater_spacing))}]
  set loads [lmap iterm $far_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {($start_x + ($end_x - $start_x) * $step / double($segments)) / $dbu}]
    set y [expr {($start_y + ($end_y - $start_y) * $step / double($segments)) / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
      -buffer_name ${port}_repeater_$step -net_name ${port}_repeater_net_$step
    set repeater [[driver_of [[lindex $far_pins 0] getNet]] getInst]
    set far_pins [list [$repeater findITerm A]]
    set loads [get_pins "[$repeater getName]/A"]
  }
  puts [format "%s: %d repeaters over %.1f um to the fclk controller" $port [expr {$segments - 1}] $length]
  return [expr {$segments - 1}]
}

# sclk on its way to the fclk controller
# the fclk controller stands by the fclk pin on the west edge, 220 um from the sclk pin
repeat_to_fclk_controller sclk

# test_mode on its way to the fclk controller
# it must reach the controller's enable flop within the high phase of fclk in which it rises, so
# its port buffer and repeaters are kept from the resizing that follows. test_mode is constant in
# every mode, so the repair sees no timed path through them and would shrink them
repeat_to_fclk_controller $entry_pin
set port_buffer [[lindex [$test_mode_net getITerms] 0] getInst]
$port_buffer setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match ${entry_pin}_repeater_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# non-default rule on every clock net
# the kit's width tables allow no width between one and five times the least, so the rule keeps
# the least width and doubles the spacing
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# timing with the built trees
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use [concat $layout_dont_use *_ASAP7_75t_SL]
estimate_parasitics -placement

# clock gates by load
# each takes the smallest drive whose output edge at the slow corner stays within the tree's own
# slew aim, since the larger ones draw more clock power for the same area
set gate_slew_aim 50.0
set gate_sizes {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || $inst in $macro_gates} {
    continue
  }
  set output [get_pins "[$inst getName]/GCLK"]
  foreach cell $gate_cells {
    replace_cell [$inst getName] ${cell}_ASAP7_75t_$gate_vt
    set slew [get_property $output slew_max]
    if {$slew <= $gate_slew_aim} {
      break
    }
  }
  dict incr gate_sizes [[$inst getMaster] getName]
  if {$slew > $gate_slew_aim} {
    puts [format "warning: %s drives a %.1f ps edge even as %s" [$inst getName] $slew [[$inst getMaster] getName]]
  }
}
dict for {master count} $gate_sizes {
  puts "clock gates: $count $master"
}

foreach inst $controller_cells {
  $inst setPlacementStatus PLACED
}
foreach inst $switches {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
set line [format "clock trees: setup wns %.1f ps, hold wns %.1f ps, estimated from the placement" \
  [lindex $setup end] [lindex $hold end]]
puts $line
set file [open $reports/cts.txt w]
puts $file $line
close $file
report_clock_skew > $reports/cts_skew.txt
report_design_area > $reports/cts_area.txt

write_db $results/6_cts.odb
