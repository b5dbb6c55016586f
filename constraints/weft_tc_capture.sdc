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
