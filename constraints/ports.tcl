# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ingress stream
set outside [at_mean_arrival fclk]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdest s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# egress lanes
set outside [at_mean_arrival lclk]
set lanes [get_ports {tx0_data[*] tx0_valid tx0_sof tx1_data[*] tx1_valid tx1_sof}]
set_output_delay {*}$outside -max 320 $lanes
set_output_delay {*}$outside -min 0 $lanes

# bandwidth map
set map_inputs [get_ports {bwm_valid bwm_port bwm_commit bwm_addr[*] bwm_data[*] bwm_count[*]}]
set_input_delay {*}$outside -max 400 $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs
set_output_delay {*}$outside -max 320 [get_ports {bwm_open[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bwm_open[*]}]

# apb
# the apb domain runs on sclk through the test mux in the test modes
set outside [at_mean_arrival [expr {$sdc_mode eq "func" ? "pclk" : "sclk"}]]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# scan chains
# the tester drives and strobes the scan ports on sclk in every mode
set outside [at_mean_arrival sclk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# the timer also sees a chain's first flop clocked by a functional clock, and its last
# flop launching on one. a first flop takes scan_in only in shift, where its domain runs
# on sclk, and scan_out is strobed only in shift, at least one sclk period after the last
# functional edge. one sclk period bounds both. before the chains are stitched the scan
# ports reach no flop, and these exceptions are left out
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]
set functional_clocks [expr {$sdc_mode eq "func" ? {lclk fclk pclk} : {lclk fclk}}]
foreach clock [expr {$stitched ? $functional_clocks : {}}] {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks $clock]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $clock] -to [get_ports {scan_out[*]}]
  if {$sdc_mode eq "func"} {
    # sclk and the functional clocks are asynchronous, and a hold check between them means nothing
    set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks $clock] -to [get_ports {scan_out[*]}]
  }
}
