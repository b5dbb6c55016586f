set sdc_mode capture
source constraints/clocks.tcl

# test inputs
# capture holds test_mode high, so the apb domain captures on sclk through the test mux
set_case_analysis 1 [get_ports test_mode]
foreach port {test_capture_lclk test_capture_fclk test_capture_double} {
  # each controller reads only its own select, and setting both selects with the
  # double pulse times either legal choice of domain in one mode
  set_case_analysis 1 [get_ports $port]
}

# scan enable
# scan_en falls with sclk stopped low, so each switch's sclk latch takes the 0 before any capture pulse
# and holds it through the apb domain's sclk pulse. the scan side of both switches stays shut
set_case_analysis 0 [get_pins -hierarchical {*u_lclk_ctrl?u_ctrl_sel_scan_enable?u_cell/Q *u_fclk_ctrl?u_ctrl_sel_scan_enable?u_cell/Q}]
# the first capture pulse comes at the fourth rising edge of the chosen clock after the edge at which
# the controller's synchronizer takes the fall of scan_en, so every scan enable, gate test enable and
# memory enable behind scan_en has three lane clock periods, less its setup, from the fall at the pin.
# the clock testbench checks the three periods at every phase. the fclk and apb domains capture later
set_max_delay 2411.25 -ignore_clock_latency -from [get_ports scan_en]
# scan_en changes only while sclk is stopped low and the functional clocks are held off at the switches
set_false_path -hold -from [get_ports scan_en]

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
