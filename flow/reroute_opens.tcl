# Routing again of the nets that extraction found open on the ECO's database
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

set opens_input $::env(OPENS_INPUT)
set opens_output $::env(OPENS_OUTPUT)
read_db $build_dir/$opens_input.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

# Open nets
# The ECO's detailed route can leave a long clock trunk with a gap (38 nets on runs K, L and
# M) while it reports no violation, and routing those again can open another one. Each such net loses its wires, and a driver pin that is
# connected again marks it for the incremental global route, which gives it fresh guides.
set list_file [open $build_dir/$::env(OPENS_LIST)]
set names [split [string trim [read $list_file]] "\n"]
close $list_file
set open_nets {}
foreach name $names {
  if {$name eq ""} {
    continue
  }
  # SPEF escapes the dots of a name as well, and the database only its brackets and slashes
  set net "NULL"
  foreach form [list $name [string map {\\. .} $name] [string map {\\. . / \\/} $name]] {
    if {$net eq "NULL"} {
      set net [$block findNet $form]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 60 "open net $name is not in the database"
  }
  lappend open_nets $net
}
puts "opens: [llength $open_nets] nets to route again"

if {[llength $open_nets] > 0} {
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  remove_fillers
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
  global_route -start_incremental
  foreach net $open_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      $driver disconnect
      $driver connect $net
    }
  }
  global_route -end_incremental

  # Clock trunks routed anew
  # A detailed route that reads a trunk's wires from the database can drop a long Metal5
  # segment and still report no violation (38 clock nets on runs K, L and M, and 21 again
  # after one net was routed on its own). Every net with a non-default rule loses its wires,
  # keeps its guides and is routed again within this session.
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunk_nets
    }
  }
  puts "opens: $trunk_nets clock trunk nets routed anew"

  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set route_args [list -output_drc $report_dir/${opens_output}_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set diode_cell sg13g2_antennanp
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    check_placement -verbose
    detailed_route {*}$route_args
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supply_pins

  set violations [drt::detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $report_dir/${opens_output}_antennas.rpt]
  puts "opens: $violations routing violations, $antenna_violations antenna violations"
  if {$violations > 0} {
    utl::error FLW 61 "$violations routing violations remain, see $report_dir/${opens_output}_drc.rpt"
  }
  if {$antenna_violations > 0} {
    utl::error FLW 62 "$antenna_violations antenna violations remain, see $report_dir/${opens_output}_antennas.rpt"
  }
}

write_db $build_dir/$opens_output.odb
