# Routing again of the nets that extraction found open on the top's ECO database, with the
# trunks on the global router's guides (flow/top_guides.tcl)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_again.tcl]
source [file join [file dirname [info script]] top_guides.tcl]
set_thread_count $thread_count

set opens_input $::env(OPENS_INPUT)
set opens_output $::env(OPENS_OUTPUT)
read_db $build_dir/$opens_input.odb
set block [ord::get_db_block]

# Open nets
# The ECO's detailed route can leave a long clock trunk with a gap (38 nets on runs K, L and
# M) while it reports no violation, and routing those again can open another one.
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
  remove_fillers
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
  global_route -start_incremental
  foreach net $open_nets {
    make_net_again $net
  }
  # The top's global route keeps some overflow in the spine, which would stop an incremental route
  global_route -end_incremental -congestion_iterations 10 -allow_congestion

  route_top_trunks_anew
  route_and_fill $opens_output
}

write_db $build_dir/$opens_output.odb
