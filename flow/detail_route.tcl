# Detailed route on the signal layers, with antenna repair
# A time limit ends a route that does not close, so that its markers can still be read. Nets that the detailed
# router leads another way can break the antenna rules anew, so repair and route again while any do, three times at
# most.
proc route_details {drc_report antenna_report} {
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -output_drc $drc_report -verbose 1
  for {set round 0} {[check_antennas -report_file $antenna_report] > 0 && $round < 3} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
      -output_drc $drc_report -verbose 1
  }
}
