# Last repair of the routed cmc_top: buffers behind weak stages of the failing paths, clock
# buffers over the fanout limit, and the trunk rule on nets that the fifth round left narrow
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_wire.tcl]
source [file join [file dirname [info script]] signoff_libs.tcl]
source [file join [file dirname [info script]] route_again.tcl]
source [file join [file dirname [info script]] top_guides.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_cell_lib]
  read_liberty -corner $corner $::env(CORR_VIEWS)/cmc_corr_$corner.lib
}
set fix_input [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "5_opens5"}]
set fix_output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "5_fix"}]
set parasitics_dir $build_dir/[expr {[info exists ::env(FIX_PARASITICS)] ? $::env(FIX_PARASITICS) : "opens5"}]
read_db $build_dir/$fix_input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir
set_dont_use $dont_use_cells
set_top_wire_estimates

proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::parasitics_dir/$corner.spef
  }
}
set ::clock_tree_built 1
read_routed_parasitics
read_constraints
read_routed_parasitics

proc report_state {file} {
  utl::teeFileBegin $file
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}
report_state $report_dir/${fix_output}_before.rpt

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

set_dont_use {sg13g2_sdfrbp* sg13g2_dfrbp* sg13g2_dllrq* sg13g2_lgcp* sg13g2_slgcp*}
remove_fillers

# The incremental route starts before any edit, as in the ECO rounds after the first: a session
# that resized a cell before it stopped in the global router's callback (top run L).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
global_route -start_incremental

# Clock buffers over the fanout limit
# The tree builder gave each of ring_clk's two level-1 buffers 16 level-5 buffers (top run N), and
# the kit's fanout limit of 8 binds clock nets too. The loads are sorted along the longer side of
# their spread and handed out in groups of 8, each further group to a copy of the driver beside it.
set fanout_limit 8
set split_buffers 0
foreach net [sta::find_all_clk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![regexp {^sg13g2_buf_} [$master getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set input_net [[$driver_inst findITerm A] getNet]
  lassign [$driver_inst getLocation] driver_x driver_y
  for {set group 1} {$group < $groups} {incr group} {
    set copy [odb::dbInst_create $block $master "[$driver_inst getName]_split_$group"]
    $copy setLocation $driver_x $driver_y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$group"]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split_buffers
  }
  # Renamed, the net no longer takes its extracted parasitics, which still hold every load
  $net rename "[$net getName]_split_0"
  puts "fix: [$net getName] had [llength $loads] loads, now $groups buffers of $size at most"
}
global_connect
puts "fix: $split_buffers clock buffers added for the fanout limit"

# Trunk rule on nets that drive tree cells only
# The fifth round hangs registers on trunk nets behind isolation buffers, so a leaf net whose
# registers all moved drives only buffers and keeps its leaf width (11 nets on top run N).
set trunk_rule [$block findNonDefaultRule clock_trunk]
set widened {}
foreach net [sta::find_all_clk_nets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set sinks 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {!([regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]
          || ([$master getName] eq "cmc_corr" && [[$iterm getMTerm] getName] eq "clk"))} {
      set leaf 1
    }
  }
  if {$sinks > 0 && !$leaf} {
    $net setNonDefaultRule $trunk_rule
    lappend widened $net
  }
}
puts "fix: trunk rule on [llength $widened] clock nets that drive tree cells only"

# Buffers behind weak stages of the failing paths
# The ECO rounds after the first only resize, and on top run N the worst paths ran through two
# sg13g2_a22oi_1 (a cell that the kit has in one size) into about 53 fF each, at 0.71 and
# 0.74 ns of transition. Such a stage gets a buffer beside its driver, which then drives only
# the buffer's input. A stage counts as weak at over 0.3 ns of transition when the driver is no
# buffer and has no larger size in the library. Top run O, with 0.4 ns, kept one path at
# -0.031 ns behind a sg13g2_nand3_1 at 0.35 ns, hence 0.3 ns.
proc larger_size {cell_name} {
  if {![regexp {^(.*)_([0-9]+)$} $cell_name -> family size]} {
    return 0
  }
  foreach lib_cell [get_lib_cells */${family}_*] {
    set name [get_name $lib_cell]
    if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other > $size && $name ni $::dont_use_cells} {
      return 1
    }
  }
  return 0
}

proc buffer_weak_stages {slack_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set weak [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set slew [get_property $pin slew_max]
      set cell_name [get_name [get_property [get_cells -of_objects $pin] liberty_cell]]
      if {$slew < 0.3 || [regexp {^sg13g2_(buf|dly|inv)} $cell_name] || [larger_size $cell_name]} {
        continue
      }
      dict set weak [get_full_name $pin] [list $cell_name $slew [get_property $path slack]]
    }
  }
  set inserted 0
  dict for {pin_name figures} $weak {
    lassign $figures cell_name slew slack
    set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$db_pin getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name weak_stage_buffer
    # The driver keeps the net's name, and so would keep the whole wire's extracted load
    $net rename "[$net getName]_weak"
    incr inserted
    puts [format "fix: %s (%s) at %.3f ns on a path of %.3f ns slack, %d loads" $pin_name $cell_name $slew $slack [llength $loads]]
  }
  puts "fix: $inserted weak stages buffered"
  return $inserted
}

estimate_parasitics -placement
read_routed_parasitics
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[buffer_weak_stages 0.05] == 0} {
    break
  }
  estimate_parasitics -placement
  read_routed_parasitics
  report_worst_slack -max -digits 3
}

# Sizing only, as in the rounds before, and hold
# The new buffers' nets are timed on the placement estimate until they are routed. Top run P met
# setup by 0.036 ns on it and missed by 0.195 ns once routed, with a new sg13g2_buf_4 driving
# 111 fF, so the sizing keeps a margin of 0.2 ns.
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
report_state $report_dir/${fix_output}_repaired.rpt

# New cells that land in a fence join its group, or legalisation would push them out of it
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]
          && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Only new and resized cells move in legalisation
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

# Wires of every net whose cells or pins changed, and of the widened trunks
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
foreach net $widened {
  dict set changed_nets [$net getName] $net
}
set changed_names [dict keys $changed_nets]
dict for {name net} $changed_nets {
  make_net_again $net
}
puts "fix: [llength $changed_names] nets routed again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
reroute_detours $changed_names
check_guides [lmap name $changed_names {$block findNet $name}]

# Detailed routing, as in the ECO rounds
route_top_trunks_anew
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set drc_report $report_dir/${fix_output}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set cleanup_passes 0
while {[drt::detailed_route_num_drvs] > 0 && $cleanup_passes < 3} {
  incr cleanup_passes
  set marker_nets [dict create]
  set report_file [open $drc_report]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report_file]] {
    foreach source $sources {
      set net [$block findNet [string range $source 4 end]]
      if {[string match net:* $source] && $net ne "NULL" && ![$net isSpecial]} {
        dict set marker_nets [$net getName] $net
      }
    }
  }
  close $report_file
  puts "fix: cleanup pass $cleanup_passes, [drt::detailed_route_num_drvs] markers on [dict size $marker_nets] nets"
  foreach net [dict values $marker_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
}
write_db $build_dir/${fix_output}_routed.odb

# Antennas and fill
set antenna_rounds 0
while {[drt::detailed_route_num_drvs] == 0 && [check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins

set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/${fix_output}_antennas.rpt]
puts "fix: $violations routing violations, $antenna_violations antenna violations, $cleanup_passes cleanup passes, $antenna_rounds antenna rounds"
if {$violations > 0} {
  utl::error FLW 50 "$violations routing violations remain, see $drc_report"
}
if {$antenna_violations > 0} {
  utl::error FLW 51 "$antenna_violations antenna violations remain, see $report_dir/${fix_output}_antennas.rpt"
}
write_db $build_dir/$fix_output.odb
