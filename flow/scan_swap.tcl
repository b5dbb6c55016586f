source [file join [file dirname [info script]] settings.tcl]
load_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  puts "error: port $scan_enable_port drives no net"
  exit 1
}

# twin of each plain flop, by drive and threshold
set twin_of {}
foreach {flop twin} $scan_twins {
  foreach vt {L R} {
    dict set twin_of ${flop}_ASAP7_75t_$vt [$db findMaster ${twin}_ASAP7_75t_$vt]
  }
}

set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $scan_exclude_pattern $name]} {
    lappend kept "$name $master (clock controller)"
    continue
  }
  if {[string match ICG* $master]} {
    lappend kept "$name $master (clock gate)"
    continue
  }
  if {![dict exists $twin_of $master]} {
    lappend kept "$name $master (no scan twin)"
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twin_of $master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  # the scan input loops back to the flop's own output until the chains are stitched
  [$twin findITerm SI] connect [dict get $nets QN]
  dict incr swapped "$master [[dict get $twin_of $master] getName]"
}

connect_supplies

set file [open $reports/scan_swap.txt w]
dict for {pair count} $swapped {
  puts $file [format "%-44s %6d" [join $pair " -> "] $count]
}
puts $file "left out of the chains: [llength $kept]"
foreach line $kept {
  puts $file "  $line"
}
close $file
puts [format "swapped %d flops, left %d" [tcl::mathop::+ 0 {*}[dict values $swapped]] [llength $kept]]

write_db $results/3_scan.odb
