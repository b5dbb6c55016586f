set sdc_mode func
source constraints/clocks.tcl

# test inputs
foreach port {test_mode scan_en test_capture_lclk test_capture_fclk test_capture_double} {
  # functional operation holds every test input low
  set_case_analysis 0 [get_ports $port]
}

source constraints/derates.tcl
source constraints/ports.tcl
source constraints/crossings.tcl
