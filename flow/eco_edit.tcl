source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
load_stage 9_eco_start

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc fail {message} {
  puts "error: $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the patch: new gates and flops, rewired register inputs, gates left driving nothing removed
source $results/eco_patch.tcl
set added [concat $eco_cells [lmap flop $eco_flops {lindex $flop 0}]]
puts "patch: [llength $eco_cells] gates and [llength $eco_flops] flops added, [llength $eco_removed] gates removed"

# first positions, each new cell at the mean of the cells it connects to, over nets of up to 16 pins
proc neighbours {inst} {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 16} {
      continue
    }
    foreach other $iterms {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend list $other_inst
      }
    }
    foreach bterm [$net getBTerms] {
      lappend list $bterm
    }
  }
  return $list
}

set is_new {}
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set position {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[string match *dbBTerm* $other]} {
        set box [$other getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[dict exists $is_new [$other getName]]} {
        if {![dict exists $position [$other getName]]} {
          continue
        }
        set point [dict get $position [$other getName]]
      } else {
        set point [centre $other]
      }
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  if {![dict exists $position [$inst getName]]} {
    fail "new cell [$inst getName] connects to nothing placed"
  }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setPlacementStatus PLACED
}

# legal sites for the new cells, every other cell locked where it stands
proc legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise

# each new flop joins the clock net, scan enable and chain of the nearest flop on the same clock,
# and goes into the chain right after it
proc chain_successor {net} {
  set queue [list $net]
  set found {}
  for {set step 0} {$step < 64 && [llength $queue] > 0} {incr step} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [driver_of $current]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
        lappend found [list pin $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    return NULL
  }
  lassign [lindex $found 0] kind item
  if {$kind eq "pin"} {
    return $item
  }
  # the chain ends in the buffer that drives scan_out: its input is the successor
  foreach iterm [[$item getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the chains as they stand, traced from the scan inputs
proc element_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] all chain]} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set successor [chain_successor $net]
    if {$successor eq "NULL" || [[$successor getMTerm] getName] ni {SI D}} {
      break
    }
    set inst [$successor getInst]
    if {[[$successor getMTerm] getName] eq "SI"} {
      incr length
    }
    dict set chain_of [$inst getName] $chain
    set net [element_output $inst]
  }
  dict set chain_length $chain $length
}
puts "chains before the ECO: [join [lmap {chain length} [lsort -integer -stride 2 -index 0 $chain_length] {set length}] { }]"

# each new flop goes after a flop on its clock in the shortest chain that has one within reach, so
# that the chains stay even, or else after the nearest flop on its clock
set reach [expr {round(25.0 * $dbu)}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $is_new [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set stitched {}
foreach flop [lsort -index 0 [lmap item $eco_flops {list [[lindex $item 0] getName] {*}[lrange $item 1 end]}]] {
  lassign $flop name clock_nets
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set nearest {}
  foreach other $scan_flops {
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ni $clock_nets || ![dict exists $chain_of [$other getName]]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    set chain [dict get $chain_of [$other getName]]
    if {![dict exists $nearest $chain] || $distance < [lindex [dict get $nearest $chain] 1]} {
      dict set nearest $chain [list $other $distance]
    }
  }
  if {[dict size $nearest] == 0} {
    fail "no flop on the clock of $name to follow in a chain"
  }
  set ranked {}
  dict for {chain entry} $nearest {
    lassign $entry other distance
    set far [expr {$distance > $reach}]
    lappend ranked [list $far [expr {$far ? 0 : [dict get $chain_length $chain]}] $distance $chain $other]
  }
  set best NULL
  set ranked [lsort -command {apply {{a b} {
    foreach index {0 1 2} {
      set order [expr {[lindex $a $index] - [lindex $b $index]}]
      if {$order != 0} {
        return [expr {$order < 0 ? -1 : 1}]
      }
    }
    return 0
  }}} $ranked]
  foreach entry $ranked {
    lassign $entry far length distance chain other
    set successor [chain_successor [[$other findITerm QN] getNet]]
    if {$successor ne "NULL"} {
      set best $other
      set best_distance $distance
      set best_successor $successor
      break
    }
  }
  if {$best eq "NULL"} {
    fail "no flop on the clock of $name has a scan successor"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  dict set chain_of $name $chain
  dict incr chain_length $chain
  lappend stitched "$name after [$best getName] in chain $chain ([format %.1f [expr {double($best_distance) / $dbu}]] um) on [[[$best findITerm CLK] getNet] getName]"
  lappend scan_flops $inst
  set old_net [$best_successor getNet]
  $best_successor disconnect
  $best_successor connect [[$inst findITerm QN] getNet]
  # hold buffers of the old hop that now drive nothing
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_of $old_net]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {!([string match BUF* [[$buffer getMaster] getName]] || [string match HB* [[$buffer getMaster] getName]])} {
      break
    }
    set input NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    lappend eco_removed [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $input
  }
}

# where many new flops joined one leaf of the tree, they get a leaf of their own: a copy of that leaf's
# buffer on the same branch, placed among them, so that the old leaf keeps its load and sink slew
set leaf_limit 8
set groups {}
foreach item $eco_flops {
  set inst [lindex $item 0]
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set leaves {}
dict for {leaf_name members} $groups {
  if {[llength $members] < $leaf_limit} {
    continue
  }
  set leaf [$block findNet $leaf_name]
  set leaf_driver [[driver_of $leaf] getInst]
  set branch NULL
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [$iterm getNet]
    }
  }
  set index [llength $leaves]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] eco_clkbuf_$index]
  set net [odb::dbNet_create $block eco_clknet_$index]
  $net setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach member $members {
    [$member findITerm CLK] disconnect
    [$member findITerm CLK] connect $net
    lassign [centre $member] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  dict set is_new [$buffer getName] 1
  lappend leaves "eco_clkbuf_$index ([[$leaf_driver getMaster] getName]) drives [llength $members] new flops, beside $leaf_name"
}
if {[llength $leaves] > 0} {
  legalise
}

# nets that the patch left without pins
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
connect_supplies
check_placement -verbose

set file [open $reports/eco_edit.txt w]
puts $file "chains after the ECO: [join [lmap {chain length} [lsort -integer -stride 2 -index 0 $chain_length] {set length}] { }]"
puts $file "gates added [llength $eco_cells], flops added [llength $eco_flops], cells removed [llength $eco_removed], nets emptied $emptied"
foreach line $stitched {
  puts $file "stitched $line"
}
foreach line $leaves {
  puts $file "clock leaf $line"
}
foreach name $eco_removed {
  puts $file "removed $name"
}
close $file
puts "chains after the ECO: [join [lmap {chain length} [lsort -integer -stride 2 -index 0 $chain_length] {set length}] { }]"
puts "stitched [llength $stitched] flops; removed [llength $eco_removed] cells; $emptied nets emptied"

write_db $results/10_eco_edit.odb
