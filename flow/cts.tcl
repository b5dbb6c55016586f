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
# their own that runs well ahead of the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# the controllers stay where placement put them, beside the clock and test pins. left free, the
# builder moved each one's output gates into its domain and left the scan gate by the pins, which
# put 150 um of wire and 170 ps more into sclk's way to the trees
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

# each SRAM clock pin gets a buffer of its own beside it, fed from the net above the leaf buffer
# nearest to it, so that it sits as deep in its tree as the registers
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
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

set tree_masters [concat $tree_buffers $root_buffer]
set dbu [$block getDefUnits]
set macro_buffers 0
foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] placed x y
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
    puts "error: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] finds no leaf of [$net getName]"
    exit 1
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  incr macro_buffers
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_macro_$macro_buffers -net_name clock_macro_net_$macro_buffers
  puts [format "%s hangs on %s beside %s" [get_full_name $pin] [$parent getName] [$best getName]]
}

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
  if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "sclk"} {
    set buffer $root_buffer
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer -buffer_name port_[$bterm getName] \
    -net_name port_[$bterm getName]_net
  puts "[$bterm getName] gets a port buffer $buffer"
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
foreach inst $controller_cells {
  $inst setPlacementStatus PLACED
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
