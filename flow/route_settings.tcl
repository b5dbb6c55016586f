# clock trees on M5 and M6, signals on M2 to M7
set tree_layers M5-M6
set_routing_layers -signal $signal_layers -clock $tree_layers

# global routing
# at 0.2 on every layer one edge beside the lower corner of a key store's SRAM overflowed by a track
set_global_routing_layer_adjustment M2-M7 0.2
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.1

# overflow of the last global route, summed over the edges that its congestion report lists
proc last_overflow {} {
  set overflow 0
  if {[file exists $::reports/congestion_groute.rpt]} {
    set file [open $::reports/congestion_groute.rpt]
    foreach {all tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
      incr overflow $tracks
    }
    close $file
  }
  return $overflow
}

# the router writes the markers of an earlier route into the report of a route that has none, so
# they are cleared first
proc route_globally {} {
  file delete $::reports/congestion_groute.rpt
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $::reports/congestion_groute.rpt -allow_congestion -congestion_iterations 100
  return [last_overflow]
}
