set platform_dir $::env(PLATFORM_DIR)
set reports $::env(FLOW_DIR)/reports
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a {*}$::env(MACROS)] {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $::env(FLOW_DIR)/results/final.def

# the routed signal wires, with the supply straps hidden; then the supply grid alone
set no_supply [list -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}]
save_image -resolution 0.15 {*}$no_supply $reports/final.png
save_image -resolution 0.15 -display_option {"Nets/Power" true} -display_option {"Nets/Ground" true} \
  -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false} $reports/final_grid.png
