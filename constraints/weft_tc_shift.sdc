set sdc_mode shift
source constraints/clocks.tcl

# test inputs
# shift holds test_mode high, so the apb domain takes sclk through the test mux
set_case_analysis 1 [get_ports test_mode]
# shift holds scan_en high, which opens the scan side of both switches
set_case_analysis 1 [get_ports scan_en]
foreach port {test_capture_lclk test_capture_fclk test_capture_double} {
  # the capture selects are static through a test and any of them may be 1, and
  # setting all of them keeps the pulse logic of both controllers timed
  set_case_analysis 1 [get_ports $port]
}

source constraints/derates.tcl
source constraints/ports.tcl
source constraints/crossings.tcl
