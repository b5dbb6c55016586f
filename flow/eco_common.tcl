# cells of release 1.0 keep their place: only new and resized cells are legalised
proc start_masters {} {
  set masters {}
  set file [open $::results/eco_start_netlist.txt]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "I"} {
      dict set masters [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  return $masters
}

proc legalise_changed {} {
  set masters [start_masters]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc worst_slacks {} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  return [list [lindex $setup end] [lindex $hold end]]
}

# each net's pins with their cells, places and orientations
proc pin_lists {} {
  set lists {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[join [$inst getLocation] ,]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set lists [$net getName] [lsort $pins]
  }
  return $lists
}

# repair may size and buffer only what the ECO brought in: every cell of release 1.0 is held, or the
# repair sizes the whole block anew (8,800 cells in a first trial)
proc hold_release_cells {} {
  set masters [start_masters]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set ::held_cells [get_cells $held]
  set_dont_touch $::held_cells
}

proc free_release_cells {} {
  unset_dont_touch $::held_cells
}
