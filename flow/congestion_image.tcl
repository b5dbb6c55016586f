source [file join [file dirname [info script]] settings.tcl]

# the layout after global routing, routed again by this session's own router for its congestion map
read_lef $tech_lef
foreach lef [concat $cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $results/7_groute.def
source [file join [file dirname [info script]] route_settings.tcl]
global_route -allow_congestion

# the heat map fills only once it has been asked for, so the picture of the routes comes first
set heat_map [list -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Heat Maps/Routing Congestion" true}]
save_image -resolution 0.15 {*}$heat_map $reports/groute.png
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 0.15 {*}$heat_map -display_option {"Nets/*" false} -display_option {"Instances/*" false} \
  -display_option {"Layers/*" false} $reports/congestion_groute.png
