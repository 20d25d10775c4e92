# Timing repair of the routed cmc_top on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] signoff_libs.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_cell_lib]
  read_liberty -corner $corner $::env(CORR_VIEWS)/cmc_corr_$corner.lib
}
read_db $build_dir/5_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_dont_use $dont_use_cells
set_wire_estimates

# Parasitics of the routes, from flow/top_extract.tcl, read again after the constraints
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/eco/$corner.spef
  }
}
set ::clock_tree_built 1
read_routed_parasitics
read_constraints
read_routed_parasitics

utl::teeFileBegin $report_dir/5_eco_before.rpt
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Cells and net pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Clock nets stay as routed
# The partition's ECO left long clock nets open where its reroute took them in, so no clock wire
# is routed again here. The tree's buffers and gates are kept as they are, and no register may
# change its size, which would move its clock pin.
set clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}
set_dont_use {sg13g2_sdfrbp* sg13g2_dfrbp* sg13g2_dllrq*}
puts "eco: [llength $clock_cells] clock tree cells kept as they are"
remove_fillers

# Nets that the repair changes get placement estimates, the rest keep their extracted parasitics
estimate_parasitics -placement
read_routed_parasitics

# Repair
# Slew comes first, since the global route stage left long register-port nets of u_regs and the
# reset to the partitions over the 1 ns limit.
repair_design
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move in legalisation, so the wires of the rest stay valid
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells changed
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}
set clock_changes [lsearch -all -inline [lmap net [dict values $changed_nets] {$net getSigType}] CLOCK]
if {[llength $clock_changes] > 0} {
  utl::error FLW 80 "[llength $clock_changes] clock nets changed in the repair"
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
global_route -start_incremental
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [dict size $changed_nets] nets routed again"
global_route -end_incremental

# Detailed routing, antennas and fill
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set route_args [list -output_drc $report_dir/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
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
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/5_eco_antennas.rpt]
puts "eco: $violations routing violations, $antenna_violations antenna violations"
if {$violations > 0} {
  utl::error FLW 50 "$violations routing violations remain, see $report_dir/5_eco_drc.rpt"
}
if {$antenna_violations > 0} {
  utl::error FLW 51 "$antenna_violations antenna violations remain, see $report_dir/5_eco_antennas.rpt"
}
write_db $build_dir/5_eco.odb
