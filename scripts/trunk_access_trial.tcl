# Clock trunks routed again alone on a routed cmc_corr database, on a layer range of their own
# Run as: TRIAL_IN=6_1_route.odb TRIAL_OUT=out.odb TRIAL_LAYERS=Metal4-Metal5 openroad -exit scripts/trunk_access_trial.tcl
# TRIAL_ARGS adds detailed_route arguments, TRIAL_CLEANUP_LAYERS and TRIAL_CLEANUP_ARGS a second pass,
# TRIAL_MARKERS a DRC report whose trunk nets alone are routed again.
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $thread_count

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set start [clock seconds]
remove_fillers

# Marker nets
# The report's names keep their backslashes, and findNet needs them, so they are taken with a
# regexp rather than read as a Tcl list (that would drop the escapes and miss the net).
set marker_nets {}
if {[info exists ::env(TRIAL_MARKERS)] && $::env(TRIAL_MARKERS) ne ""} {
  set report_file [open $::env(TRIAL_MARKERS)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report_file]] {
    dict set marker_nets $name 1
  }
  close $report_file
  if {[dict size $marker_nets] == 0} {
    error "trial: no net in the markers of $::env(TRIAL_MARKERS)"
  }
  puts "trial: [dict size $marker_nets] nets in the markers of $::env(TRIAL_MARKERS)"
}

# Trunk wires off, guides kept
# The router builds planar edges only on its routing layers but via edges on every layer, so
# with Metal4 at the bottom a Metal1 pin is reached by a stack. The trunks' Metal1 to Metal3
# guides stay: without them the pin guides do not join the Metal4 guides (DRT-0218).
# With TRIAL_MARKERS only the trunks named in that report lose their wires.
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict size $marker_nets] > 0 && ![dict exists $marker_nets [$net getName]]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr trunks
}
puts "trial: $trunks clock trunk nets unrouted"

# First pass
set_routing_layers -signal $::env(TRIAL_LAYERS)
set extra [expr {[info exists ::env(TRIAL_ARGS)] ? $::env(TRIAL_ARGS) : ""}]
detailed_route -output_drc $::env(TRIAL_OUT).drc.rpt -verbose 1 {*}$extra
set violations [drt::detailed_route_num_drvs]
puts "trial: first pass on $::env(TRIAL_LAYERS), $violations routing violations, [expr {[clock seconds] - $start}] s"
write_db $::env(TRIAL_OUT).pass1.odb

# Second pass
if {[info exists ::env(TRIAL_CLEANUP_LAYERS)] && $::env(TRIAL_CLEANUP_LAYERS) ne ""} {
  set_routing_layers -signal $::env(TRIAL_CLEANUP_LAYERS)
  set extra [expr {[info exists ::env(TRIAL_CLEANUP_ARGS)] ? $::env(TRIAL_CLEANUP_ARGS) : ""}]
  detailed_route -output_drc $::env(TRIAL_OUT).drc2.rpt -verbose 1 {*}$extra
  set violations [drt::detailed_route_num_drvs]
  puts "trial: second pass on $::env(TRIAL_CLEANUP_LAYERS), $violations routing violations, [expr {[clock seconds] - $start}] s"
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
puts "trial: $violations routing violations, [check_antennas] antenna violations"
write_db $::env(TRIAL_OUT)
