source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# area after synthesis
set cell_area 0.0
set macro_area 0.0
set macros {}
set master_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr master_counts [lindex [split [$master getName] _] 0]
  }
}

# growth from scan, clock tree and repair
set scan_growth 0.0
foreach {flop twin} $scan_twins {
  if {![dict exists $master_counts $flop]} {
    continue
  }
  set flop_master [[ord::get_db] findMaster ${flop}_ASAP7_75t_R]
  set twin_master [[ord::get_db] findMaster ${twin}_ASAP7_75t_R]
  set step [expr {[um [$twin_master getWidth]] - [um [$flop_master getWidth]]}]
  set scan_growth [expr {$scan_growth + [dict get $master_counts $flop] * $step * $row_height}]
}
set scan_area [expr {$cell_area + $scan_growth}]
set grown_area [expr {$scan_area * (1.0 + $tree_repair_growth)}]
set growth_ratio [expr {$grown_area / $cell_area}]

# outline
# the die keeps the aspect, and the core inside its margin the utilization
set core_area_target [expr {($grown_area + $macro_area) / $utilization}]
set margin_term [expr {2 * $core_margin * ($aspect - 1)}]
set core_height [expr {(-$margin_term + sqrt($margin_term ** 2 + 4 * $aspect * $core_area_target)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area_target / $core_height / $site_width) * $site_width}]

# a given die (DIE_AREA, width and height in um) is kept instead, as a later release keeps its
# predecessor's outline until the routed layout would fill less than a point below the goal
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) kept_width kept_height
  set core_height [expr {round(($kept_height - 2 * $core_margin) / $row_height) * $row_height}]
  set core_width [expr {round(($kept_width - 2 * $core_margin) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_utilization [expr {($grown_area + $macro_area) / ($core_width * $core_height)}]

set file [open $reports/floorplan.txt w]
foreach line [list \
  [format "standard cells after synthesis  %9.1f um2" $cell_area] \
  [format "scan twins                      %9.1f um2" $scan_growth] \
  [format "tree and repair (%2.0f%%)           %9.1f um2" [expr {100 * $tree_repair_growth}] [expr {$grown_area - $scan_area}]] \
  [format "standard cells grown            %9.1f um2" $grown_area] \
  [format "macros (%2d)                     %9.1f um2" [llength $macros] $macro_area] \
  [format "core at %.1f%%                   %9.1f um2" [expr {100 * $utilization}] $core_area_target] \
  [format "core                            %7.2f x %.2f um" $core_width $core_height] \
  [format "die                             %7.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "utilization of the core         %9.2f %%" [expr {100 * $core_utilization}]] \
  [format "utilization before growth       %9.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts $line
  puts $file $line
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# macro groups
proc macro_group {master_name port_regexp} {
  set groups {0 {} 1 {}}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $port_regexp [$inst getName] -> port]} {
      puts "error: macro [$inst getName] matches no port by $port_regexp"
      exit 1
    }
    dict lappend groups $port [$inst getName]
  }
  dict for {port names} $groups {
    dict set groups $port [lsort -dictionary $names]
  }
  return $groups
}

proc place_at {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-20s %8.3f %8.3f %s" $name [[$inst getMaster] getName] $x $y $orient]
}

set regfiles [macro_group $regfile_master $regfile_port_regexp]
set keys [macro_group $key_master $key_port_regexp]
set maps [macro_group $map_master $map_port_regexp]
foreach {label group count} [list regfile $regfiles 4 key $keys 1 map $maps 1] {
  foreach port {0 1} {
    if {[llength [dict get $group $port]] != $count} {
      puts "error: port $port has [llength [dict get $group $port]] $label macros, $count expected"
      exit 1
    }
  }
}
set placed_macros [concat {*}[dict values $regfiles] {*}[dict values $keys] {*}[dict values $maps]]
if {[llength $placed_macros] != [llength $macros]} {
  puts "error: [llength $macros] macros in the netlist, [llength $placed_macros] in the macro groups"
  exit 1
}

# west third: write buffers as back-to-back pairs, port 0 north and port 1 south
set regfile_master_db [[ord::get_db] findMaster $regfile_master]
set regfile_width [um [$regfile_master_db getWidth]]
set regfile_height [um [$regfile_master_db getHeight]]
set pair_width [expr {2 * $regfile_width}]
set pair_x {}
set x [expr {$core_left + $pin_channel}]
foreach pair {0 1} {
  set x [expr {ceil(($x - $core_left) / $macro_grid_x - 1e-6) * $macro_grid_x + $core_left}]
  lappend pair_x $x
  set x [expr {$x + $pair_width + $pin_channel}]
}
set regfile_east [expr {[lindex $pair_x end] + $pair_width}]
foreach port {0 1} {
  if {$port == 0} {
    set y [snap [expr {$core_top - $regfile_height}] $macro_grid_y]
  } else {
    set y $core_bottom
  }
  foreach {first second} [dict get $regfiles $port] x $pair_x {
    place_at $first $x $y R0
    place_at $second [expr {$x + $regfile_width}] $y MY
  }
}

# centre: key stores upright around the engine column, pins facing it
set key_master_db [[ord::get_db] findMaster $key_master]
set key_width [um [$key_master_db getWidth]]
set key_height [um [$key_master_db getHeight]]
set engine_area 0.0
set units [open $reports/synth_cells.txt]
while {[gets $units line] >= 0} {
  if {[lindex $line 0] eq $engine_unit} {
    set engine_area [lindex $line 4]
  }
}
close $units
if {$engine_area == 0.0} {
  puts "error: no cell area for $engine_unit in $reports/synth_cells.txt"
  exit 1
}
set engine_grown [expr {$engine_area * $growth_ratio}]
set column_width [expr {max($engine_column_min, $engine_grown / ($engine_density * $core_height))}]
# the column is centred unless the west third needs the room
set column_left [expr {$core_left + [snap [expr {($core_width - $column_width) / 2}] $macro_grid_x]}]
set column_least [expr {$regfile_east + $pin_channel + $key_width}]
if {$column_left < $column_least} {
  set column_left [expr {$core_left + ceil(($column_least - $core_left) / $macro_grid_x - 1e-6) * $macro_grid_x}]
}
set column_right [expr {$column_left + ceil($column_width / $macro_grid_x - 1e-6) * $macro_grid_x}]
set key_y [snap [expr {$core_bottom + ($core_height - $key_height) / 2}] $macro_grid_y]
place_at [dict get $keys 0] [expr {$column_left - $key_width}] $key_y MY
place_at [dict get $keys 1] $column_right $key_y R0
set line [format "engine column %.2f um wide from x %.2f (%.0f um2 of engine cells grown, at %.0f%% density over %.1f um)" \
  [expr {$column_right - $column_left}] $column_left $engine_grown [expr {100 * $engine_density}] $core_height]
puts $line
puts $file $line

# the s-box logic congests, so its column is held to a lower density
create_blockage -region [list $column_left $core_bottom $column_right $core_top] \
  -max_density [expr {round(100 * $engine_density)}]

# east third: bandwidth maps in the corners, pins facing the packers
set map_master_db [[ord::get_db] findMaster $map_master]
set map_width [um [$map_master_db getWidth]]
set map_height [um [$map_master_db getHeight]]
# flush with the core, so that no sliver of row is left beside them
set map_x [expr {$core_right - $map_width}]
place_at [dict get $maps 0] $map_x [snap [expr {$core_top - $map_height}] $macro_grid_y] R0
place_at [dict get $maps 1] $map_x $core_bottom R0

# hold buffers in front of each macro's pins
foreach master_db [list $regfile_master_db $key_master_db $map_master_db] {
  set inputs 0
  foreach mterm [$master_db getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster $hold_buffer]
  set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
  set depth [expr {$inputs * $hold_buffers_per_pin * $buffer_area / [um [$master_db getHeight]] / $place_density}]
  set line [format "%-20s %3d inputs, %d hold buffers each need %.2f um in front of the pin edge" \
    [$master_db getName] $inputs $hold_buffers_per_pin $depth]
  puts $line
  puts $file $line
}

check_macros $placed_macros

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width $tap_row_min_width

# pins
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set west_names [ports_matching $west_pins]
set east_names [ports_matching $east_pins]
set south_names [ports_matching $south_pins]
set all_names [ports_matching *]
set sorted_names [lsort -dictionary [concat $west_names $east_names $south_names]]
if {$sorted_names ne $all_names} {
  puts "error: every port needs exactly one edge"
  puts "  ports: $all_names"
  puts "  by edge: $sorted_names"
  exit 1
}

# pins spread evenly over their section of the edge, ordered by name. the pin named skip keeps its
# slot empty
proc spread_pins {names edge low high {skip {}}} {
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    if {$name eq $skip} {
      set position [expr {$position + $step}]
      continue
    }
    switch $edge {
      left {
        place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary
      }
      right {
        place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list $::die_width $position] \
          -force_to_die_boundary
      }
      bottom {
        place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $position 0] -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

set west_low [expr {$core_bottom + $regfile_height + $pin_edge_margin}]
set west_high [expr {$core_top - $regfile_height - $pin_edge_margin}]
spread_pins $west_names left $west_low $west_high

# tx pins in the middle of the east edge, port 0 to the north, the bandwidth map's pins beside them
set east_low [expr {$core_bottom + $map_height + $pin_edge_margin}]
set east_high [expr {$core_top - $map_height - $pin_edge_margin}]
set tx_names [lreverse [ports_matching {tx0_* tx1_*}]]
set side_names [lreverse [ports_matching {lrst_n bwm_*}]]
set tx_low [expr {$east_low + ($east_high - $east_low) / 3}]
set tx_high [expr {$east_high - ($east_high - $east_low) / 3}]
set half [expr {[llength $side_names] / 2}]
spread_pins [lrange $side_names $half end] right $east_low $tx_low
spread_pins $tx_names right $tx_low $tx_high
spread_pins [lrange $side_names 0 $half-1] right $tx_high $east_high

# lclk in the middle of the south edge, the others on both sides of it
set die_middle [expr {$die_width / 2}]
place_pin -pin_name $middle_south_pin -layer $pin_layer_vertical -location [list $die_middle 0] -force_to_die_boundary
set south_low [expr {$regfile_east + $pin_edge_margin}]
set south_high [expr {$map_x - $pin_edge_margin}]
set south_rest [lsearch -all -inline -not -exact $south_names $middle_south_pin]
set half [expr {[llength $south_rest] / 2}]
spread_pins [lrange $south_rest 0 $half-1] bottom $south_low [expr {$die_middle - 1}] $entry_pin
spread_pins [lrange $south_rest $half end] bottom [expr {$die_middle + 1}] $south_high $entry_pin

# test_mode at the west end of the south pins, nearest to the fclk controller, whose enable flop must
# see it rise before fclk falls. its slot by name at the east end stays empty, so that no other pin
# moves
place_pin -pin_name $entry_pin -layer $pin_layer_vertical -location [list $south_low 0] -force_to_die_boundary

close $file
write_db $results/1_floorplan.odb
