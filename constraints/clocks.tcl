# lane clock
create_clock -name lclk -period 803.75 [get_ports lclk]
set_clock_uncertainty -setup 24.12 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# ingress clock
create_clock -name fclk -period 1000 [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# apb clock
if {$sdc_mode eq "func"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 300 [get_clocks pclk]
  set_clock_uncertainty -hold 8 [get_clocks pclk]
}

# scan clock
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# controller switches
if {$sdc_mode eq "func"} {
  # sclk is held low in func and is defined only to clock the scan-enable latches.
  # the scan side of each switch is disabled, which keeps sclk off every flop and
  # keeps the latch output from setting up a gating check against the functional clock
  set_disable_timing [get_cells -hierarchical {*u_lclk_ctrl?u_scan_gate?u_cell *u_fclk_ctrl?u_scan_gate?u_cell}]
} else {
  # sclk takes a name of its own at the scan input of each switch's OR, and the
  # exclusive group below then covers that switch alone. it is created after the scan
  # AND, not on its output, because a clock created there hides the AND's gating check
  create_generated_clock -name sclk_lane -source [get_ports sclk] -combinational \
    [get_pins -hierarchical *u_lclk_ctrl?u_clock_or?u_cell/B]
  # as above, for the ingress switch
  create_generated_clock -name sclk_ingress -source [get_ports sclk] -combinational \
    [get_pins -hierarchical *u_fclk_ctrl?u_clock_or?u_cell/B]
  set_clock_uncertainty -setup 300 [get_clocks {sclk_lane sclk_ingress}]
  set_clock_uncertainty -hold 8 [get_clocks {sclk_lane sclk_ingress}]

  # the switch passes only one of its two clocks at a time, and no path launches on
  # one and captures on the other, while each keeps its full period on its own paths
  set_clock_groups -logically_exclusive -group lclk -group sclk_lane
  # as above, for the ingress switch
  set_clock_groups -logically_exclusive -group fclk -group sclk_ingress
}
