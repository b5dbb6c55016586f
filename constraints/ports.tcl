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
if {$sdc_mode eq "func"} {
  # func holds scan_en low, so no flop takes scan_in and scan_out only repeats a
  # functional flop that nothing outside reads
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
} else {
  set outside [at_mean_arrival sclk]
  set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

  # test_mode holds both switches' functional enables clear, so a chain's first flop
  # takes scan_in only on sclk. the bound between sclk and lclk or fclk must not
  # cover the port, which the timer still sees clocked by both
  set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks {lclk fclk}]
  # a capture pulse on lclk or fclk changes scan_out at least one sclk period before
  # the first shift strobes it
  set_false_path -from [get_clocks {lclk fclk}] -to [get_ports {scan_out[*]}]
}
