source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
load_stage 4_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set chain_count 16
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_master DLLx1_ASAP7_75t_R
set lockup_prefix scan_lockup
set domain_order {fclk pclk lclk}
# first stages of the synchronizers, which must not hand a chain to another domain or to scan_out
set sync_first_stage {\.sample(\\?\[[0-9]+\\?\])?\$}

proc fail {message} {
  puts "error: $message"
  exit 1
}

proc domain_of_clock {inst} {
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    fail "the clock of [$inst getName] comes from no controller"
  }
  return $domain
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match $scan_exclude_pattern [$inst getName]]} {
    fail "[$inst getName] is a scan flop, but the controllers' select flops stay off the chains"
  }
  dict lappend flops [domain_of_clock $inst] $inst
}

# each domain in the order of a Hilbert curve over the die, the domains one after the other
# the flops behind one clock gate follow each other, taken as a group at their centre. neighbours
# behind different gates sit on different subtrees, and the skew between these cost 1,600 more
# hold buffers on the scan inputs at the clock tree stage
set die [$block getDieArea]
set grid_size 1024
set cell_size [expr {double(max([$die dx], [$die dy])) / $grid_size}]
proc curve_index {x y} {
  set column [expr {min($::grid_size - 1, int(($x - [$::die xMin]) / $::cell_size))}]
  set row [expr {min($::grid_size - 1, int(($y - [$::die yMin]) / $::cell_size))}]
  return [hilbert_index $::grid_size $column $row]
}
set order {}
set reverse 0
foreach domain $domain_order {
  if {![dict exists $flops $domain]} {
    continue
  }
  set groups {}
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [centre $inst] x y
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      lappend keyed [list [curve_index $x $y] [list $inst]]
    } else {
      dict lappend groups $gate [list [curve_index $x $y] $inst $x $y]
    }
  }
  dict for {gate members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
    lappend keyed [list [curve_index $x $y] [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]]
  }
  set sorted [concat {*}[lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]]
  puts [format "domain %-5s %6d flops behind %d clock gates" $domain \
    [tcl::mathop::+ 0 {*}[lmap {gate members} $groups {llength $members}]] [dict size $groups]]
  # every other domain runs backwards, so that its start lies near the end of the one before
  if {$reverse} {
    set sorted [lreverse $sorted]
  }
  set reverse [expr {!$reverse}]
  lappend order {*}$sorted
  puts [format "domain %-5s %6d scan flops" $domain [llength $sorted]]
}
set known [llength $order]
if {$known != [tcl::mathop::+ {*}[lmap {domain list} $flops {llength $list}]]} {
  fail "a domain with scan flops is missing from the domain order"
}

# equal slices
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $known / $chain_count}]
  lappend chains [lrange $order $start [expr {$end - 1}]]
  set start $end
}

# ports by position along the edge, chains by the mean x of their flops
proc port_position {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_order [lsort -real -index 1 [lmap index [lsearch -all $chains *] {
  list $index [lindex [port_position "$scan_in_port\[$index\]"] 0]
}]]
set chain_order [lsort -real -index 1 [lmap index [lsearch -all $chains *] {
  set sum 0.0
  foreach inst [lindex $chains $index] {
    set sum [expr {$sum + [lindex [centre $inst] 0]}]
  }
  list $index [expr {$sum / [llength [lindex $chains $index]]}]
}]]
set by_port {}
foreach port $port_order chain $chain_order {
  dict set by_port [lindex $port 0] [lindex $chains [lindex $chain 0]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# each chain starts at the end nearer its input port
dict for {index members} $by_port {
  set in [port_position "$scan_in_port\[$index\]"]
  set out [port_position "$scan_out_port\[$index\]"]
  set first [centre [lindex $members 0]]
  set last [centre [lindex $members end]]
  if {[distance $last $in] + [distance $first $out] < [distance $first $in] + [distance $last $out]} {
    dict set by_port $index [lreverse $members]
  }
}

# no synchronizer's first stage ends a chain or a domain's run in it: it changes places with
# the nearest flop before it in the same domain
proc domain_of {inst} {
  return [dict get $::domain_by_name [$inst getName]]
}
set domain_by_name {}
dict for {domain list} $flops {
  foreach inst $list {
    dict set domain_by_name [$inst getName] $domain
  }
}
set moved 0
dict for {index members} $by_port {
  for {set position 0} {$position < [llength $members]} {incr position} {
    set inst [lindex $members $position]
    set next [lindex $members $position+1]
    if {$next ne "" && [domain_of $next] eq [domain_of $inst]} {
      continue
    }
    if {![regexp $sync_first_stage [$inst getName]]} {
      continue
    }
    set swap -1
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {[domain_of $candidate] ne [domain_of $inst]} {
        break
      }
      if {![regexp $sync_first_stage [$candidate getName]]} {
        set swap $other
        break
      }
    }
    if {$swap < 0} {
      fail "chain $index: [$inst getName] ends a run and has no flop of its domain to change places with"
    }
    lset members $position [lindex $members $swap]
    lset members $swap $inst
    incr moved
  }
  dict set by_port $index $members
}
puts "moved $moved synchronizer first stages off the ends of runs"

# stitching
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

set lockup_master_db [$db findMaster $lockup_master]
if {$lockup_master_db eq "NULL"} {
  fail "no master $lockup_master"
}
set lockups {}
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %7s %-18s %8s  %s" chain length domains lockups "first / last"]
dict for {index members} [lsort -integer -stride 2 -index 0 $by_port] {
  set in_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    [$block findBTerm "$scan_in_port\[$index\]"] connect $in_net
  }
  set previous_net $in_net
  set previous {}
  set domains {}
  set chain_lockups 0
  foreach inst $members {
    set domain [domain_of $inst]
    if {$previous ne "" && [domain_of $previous] ne $domain} {
      # a latch open while the launching clock is low holds the data for the half period after its
      # edge, which covers the skew between the two trees
      incr chain_lockups
      set name "${lockup_prefix}_${index}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master_db $name]
      lassign [centre $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      lappend lockups $name
    }
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    connect_input $inst $previous_net
    set previous_net [output_net $inst]
    set previous $inst
  }

  # the output port keeps the buffer that drove it low, now from the chain
  set out_bterm [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net [$out_bterm getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL"} {
    fail "$scan_out_port\[$index\] has no driver"
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    fail "$scan_out_port\[$index\] is driven by [[$driver getInst] getName], which is no buffer"
  }
  set tie_net [[lindex $inputs 0] getNet]
  [lindex $inputs 0] disconnect
  [lindex $inputs 0] connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "%-6d %7d %-18s %8d  %s / %s" $index [llength $members] [join $domains ,] $chain_lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# the loops that the swap left, from each flop's scan input to its own output, are all gone now
foreach inst $order {
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq [[$inst findITerm QN] getNet]} {
    fail "[$inst getName] still loops back to itself"
  }
}
puts "stitched $known flops into $chain_count chains with [llength $lockups] lockup latches: [join $lockups { }]"

connect_supplies
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints $::env(FUNC_SDC)
set_dont_use $layout_dont_use
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $results/5_scan_stitch.odb
write_verilog -remove_cells [list $tap_cell] $results/5_scan_stitch.v
