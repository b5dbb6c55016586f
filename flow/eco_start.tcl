source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_START)
read_libraries

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# fill removed
remove_fillers
puts "removed [expr {$start_cells - [llength [$block getInsts]]}] fill cells"

# netlist for the patch, in the database's own names
set file [open $results/eco_start_netlist.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file "I [$inst getName] [$master getName] [$inst getPlacementStatus] $x $y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "P [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $file "B [$bterm getName] [$net getName] [$bterm getIoType]"
}
close $file

# pins of every net, which the route stage compares to find the nets it must route again
set file [open $results/eco_start_pins.txt w]
dict for {name pins} [pin_lists] {
  puts $file [list $name $pins]
}
close $file

write_db $results/9_eco_start.odb
