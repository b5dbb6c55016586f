# asynchronous clock pairs
# each pair is bounded by the period of its faster clock
if {$sdc_mode eq "func"} {
  set pairs {lclk fclk 803.75 lclk pclk 803.75 fclk pclk 1000}
} else {
  # in the test modes the apb domain runs on sclk, and the lane and ingress flops
  # see sclk as sclk_lane and sclk_ingress beside their own clocks
  set pairs {lclk fclk 803.75 lclk sclk 803.75 fclk sclk 1000 lclk sclk_ingress 803.75 fclk sclk_lane 1000}
}
foreach {first second bound} $pairs {
  foreach {launch capture} [list $first $second $second $first] {
    # every crossing passes sync_bit stages, a Gray-coded pointer or data held stable
    # under a synchronized handshake, and needs only a bound
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # the clocks are asynchronous and a hold check between them means nothing
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# resets
foreach {reset bound} {lrst_n 803.75 frst_n 1000 prst_n 10000} {
  # each reset pin is asynchronous and enters its domain through sync_reset
  set_max_delay $bound -ignore_clock_latency -from [get_ports $reset]
  # an asynchronous pin has no hold relation to any clock
  set_false_path -hold -from [get_ports $reset]
}
