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

# Pin-access guides of the trunks clipped to their pins
# The incremental global route gives a changed trunk Metal1 to Metal3 guides over whole gcells
# again, as the main route did before flow/clock_guides.py clips them. Clipped the same way here,
# the detailed router keeps the trunk on Metal4 and Metal5 away from the pins.
proc clip_trunk_guides {} {
  set block [ord::get_db_block]
  set grow [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set nets 0
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] == 0} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    $net clearGuides
    array unset made
    incr nets
    foreach item $guides {
      lassign $item layer via_layer box congested to_term
      if {[$layer getName] ni {Metal1 Metal2 Metal3}} {
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_term
        continue
      }
      set kept 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set x0 [expr {max($x0, [$box xMin])}]
        set y0 [expr {max($y0, [$box yMin])}]
        set x1 [expr {min($x1, [$box xMax])}]
        set y1 [expr {min($y1, [$box yMax])}]
        set key "[$layer getName] $x0 $y0 $x1 $y1"
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        set kept 1
        if {![info exists made($key)]} {
          set made($key) 1
          set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
          $guide setIsConnectedToTerm $to_term
        }
      }
      incr dropped [expr {!$kept}]
    }
  }
  puts "route: access guides of $nets clock trunk nets clipped to their pins, $dropped dropped"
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
  clip_trunk_guides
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
