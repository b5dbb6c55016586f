# each domain's tree starts at the output of its controller
set clock_roots {
  u_lclk_ctrl.u_clock_or.u_cell lclk
  u_fclk_ctrl.u_clock_or.u_cell fclk
  u_pclk_mux.u_clock_or.u_cell pclk
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# follows an instance's clock pin back through buffers and inverters to a controller, or returns nothing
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
