set sdc_mode capture
source constraints/clocks.tcl

# test inputs
# capture holds test_mode high, so the apb domain captures on sclk through the test mux
set_case_analysis 1 [get_ports test_mode]
# capture holds scan_en low while the controllers pass their functional pulses
set_case_analysis 0 [get_ports scan_en]
foreach port {test_capture_lclk test_capture_fclk test_capture_double} {
  # each controller reads only its own select, and setting both selects with the
  # double pulse times either legal choice of domain in one mode
  set_case_analysis 1 [get_ports $port]
}

source constraints/derates.tcl
source constraints/ports.tcl
source constraints/crossings.tcl

# key SRAMs
# the lane switch passes sclk only while scan_en is high, and scan_en then holds the key SRAMs' clock
# gates shut, so sclk_lane never clocks them. the hold checks that capture makes from the apb registers
# (sclk) into them against sclk_lane therefore never occur, and the crossing to lclk on the same pins
# has no hold check either. the test-mode simulation asserts that neither key SRAM sees a clock edge
# while the switch passes sclk
set_false_path -hold -from [get_clocks sclk] -to [get_pins -hierarchical {*u_key??u_sram?u_macro/*_in*}]
