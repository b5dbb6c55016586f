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
# gates shut, so sclk_lane never clocks them. the paths from the apb registers (sclk) into them,
# which capture times against sclk_lane, never occur; the test-mode simulation asserts that neither
# key SRAM sees a clock edge while the switch passes sclk
set_false_path -from [get_clocks sclk] -through [get_pins -hierarchical {*u_key??u_sram?u_macro/*_in*}] -to [get_clocks sclk_lane]
