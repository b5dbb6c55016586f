# each domain's tree starts at the output of its controller
set clock_roots {
  u_lclk_ctrl.u_clock_or.u_cell lclk
  u_fclk_ctrl.u_clock_or.u_cell fclk
  u_pclk_mux.u_clock_or.u_cell pclk
}
set clock_gate_pattern ICG*

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

# registers and latches, which clock gates are not
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}]
}

# follows an instance's clock pin back through buffers, inverters and clock gates to a controller,
# or returns nothing
proc clock_domain {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[dict exists $::clock_roots [$source getName]]} {
      return [dict get $::clock_roots [$source getName]]
    }
    if {[is_clock_gate $source]} {
      set net [[$source findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# the first clock gate on the way back from an instance's clock pin, or nothing for an ungated pin
proc clock_gate_of {inst {pin CLK}} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $::clock_roots [[$driver getInst] getName]]} {
      break
    }
    set source [$driver getInst]
    if {[is_clock_gate $source]} {
      return [$source getName]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
