# Routing after an ECO or an open-net pass, shared by flow/eco.tcl and flow/reroute_opens.tcl

# Net made again within the incremental global route
# A net that an ECO created before the incremental route started is unknown to it, and a pin
# connected again gave such a net no guides (399 nets without wires after run N's second
# round). Destroyed and created again while the route runs, the net gets guides.
proc make_net_again {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set sig_type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $sig_type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
}

# Clock trunks routed anew
# A detailed route that reads a trunk's wires from the database can drop a long Metal5
# segment and still report no violation (38 clock nets on runs K, L and M, and 21 again
# after one net was routed on its own). Every net with a non-default rule loses its wires,
# keeps its guides and is routed again within the session.
proc route_trunks_anew {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "route: $count clock trunk nets routed anew"
}

# Detailed routing, antenna rounds and fill, with the stage's reports named after it
proc route_and_fill {stage} {
  set report_dir $::build_dir/reports
  set diode_cell sg13g2_antennanp
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set route_args [list -output_drc $report_dir/${stage}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20 -allow_congestion
    check_placement -verbose
    detailed_route {*}$route_args
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  check_supply_pins

  set violations [drt::detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
  puts "route: $violations routing violations, $antenna_violations antenna violations"
  if {$violations > 0} {
    utl::error FLW 50 "$violations routing violations remain, see $report_dir/${stage}_drc.rpt"
  }
  if {$antenna_violations > 0} {
    utl::error FLW 51 "$antenna_violations antenna violations remain, see $report_dir/${stage}_antennas.rpt"
  }
}
