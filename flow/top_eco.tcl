# Timing repair of the routed cmc_top on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_wire.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] signoff_libs.tcl]
source [file join [file dirname [info script]] route_again.tcl]
source [file join [file dirname [info script]] top_guides.tcl]
source [file join [file dirname [info script]] top_detour.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_cell_lib]
  read_liberty -corner $corner $::env(CORR_VIEWS)/cmc_corr_$corner.lib
}
# Three rounds of repair, a fourth pass of useful skew and a fifth round on what flat timing
# finds: the first on the detailed route, each later one on the previous one's result after its
# open nets are routed again, each with parasitics extracted from its input
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {5_route 5_eco eco} 2 {5_opens 5_eco2 opens} 3 {5_opens2 5_eco3 opens2} 4 {5_opens3 5_skew opens3} 5 {5_opens4 5_flat opens4}} $eco_round] eco_input eco_output parasitics_dir
read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set_dont_use $dont_use_cells
# Changed nets are timed on the scaled placement estimate until they are routed
set_top_wire_estimates

# Parasitics of the routes, from flow/top_extract.tcl, read again after the constraints
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::parasitics_dir/$corner.spef
  }
}
set ::clock_tree_built 1
read_routed_parasitics
read_constraints
read_routed_parasitics

utl::teeFileBegin $report_dir/${eco_output}_before.rpt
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
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}
# Clock gates stay as they are through set_dont_use, not dont_touch: with the scaled wire
# estimate, repair_design buffers some gate enables and stops on a dont_touch load (RSZ-3006).
set_dont_use {sg13g2_sdfrbp* sg13g2_dfrbp* sg13g2_dllrq* sg13g2_lgcp* sg13g2_slgcp*}
puts "eco: [llength $clock_cells] clock tree cells kept as they are"
remove_fillers

# Nets that the repair changes get placement estimates, the rest keep their extracted parasitics
estimate_parasitics -placement
read_routed_parasitics

# Nets that repair_design leaves over the slew limit
# repair_design passes over some long nets of u_regs: on top run E an sg13g2_inv_1 in the spine
# drove one net to o21ai gates beside the partitions' register ports at both die edges, 1.8 mm
# apart, with four antenna diodes, and its loads slewed at 3.84 ns after two ECO rounds, with
# -max_wire_length too. Each such net's far loads are taken from the driver in groups, one for
# each side that lies over 150 um away. Each group gets two sg13g2_buf_16, one at the driver and
# one halfway to the group's centre: with the first alone, the wire itself still slewed at
# 1.24 ns on the placement estimate.
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups [dict create]
    foreach iterm [$net getITerms] {
      # Clock tree cells are kept as they are, and insert_buffer refuses their pins (RSZ-3017)
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] isDoNotTouch]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set dx [expr {$x - $driver_x}]
      set dy [expr {$y - $driver_y}]
      if {abs($dx) + abs($dy) < 150 * $dbu} {
        continue
      }
      if {abs($dx) >= abs($dy)} {
        set side [expr {$dx < 0 ? "west" : "east"}]
      } else {
        set side [expr {$dy < 0 ? "south" : "north"}]
      }
      dict lappend groups $side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    dict for {side pins} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set mid_x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
      set mid_y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $mid_x $mid_y] \
        -buffer_name slew_split_[incr split]
      # insert_buffer adds a number to the name, so the new buffer is found as the group's driver
      set far_buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$far_buffer getName]/A] \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name slew_split_[incr split]
    }
  }
  puts "eco: [dict size $nets] nets over the slew limit after repair_design, $split buffers taking their far loads"
}

# Useful skew on the last setup misses
# After the third round, one multiplier register (sum_reg[49]) missed setup by 0.066 ns, with its
# clock 0.44 ns earlier than its launch register's, and repair_timing found no move on its data
# path. A buffer on such a register's clock pin delays its capture, if the register's own hold
# slack and the setup slack of the paths it launches leave room for the buffer's delay.
proc useful_skew {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set skewed 0
  # The paths are read out first: an inserted buffer invalidates them (a crash in getProperty)
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                      [get_full_name [[get_property $path endpoint] instance]]]
  }
  foreach miss $misses {
    lassign $miss slack endpoint_name name
    set endpoint [get_pins $endpoint_name]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq "" || $endpoint_name ne "$name/D"} {
      puts "skew: $endpoint_name is no register D pin, left"
      continue
    }
    set hold_slack [get_property [get_pins $name/D] slack_min]
    set launch_slack [get_property [get_pins $name/Q] slack_max]
    set room [expr {min($hold_slack, $launch_slack) - 0.1}]
    puts [format "skew: %s setup %.3f, hold %.3f, its launches %.3f" $name $slack $hold_slack $launch_slack]
    if {$room < -$slack + 0.05} {
      puts "skew: $name has too little room, left"
      continue
    }
    lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $clock_pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name skew_buffer_[incr skewed]
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    $net setSigType CLOCK
  }
  puts "skew: $skewed clock pins delayed"
  estimate_parasitics -placement
  read_routed_parasitics
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Fifth round: registers early against the partitions
# Flat skew counts every clk register of both levels. On top run H the second bus stage's 256
# registers came 0.60 ns before the partitions' latest registers, flat at the slow corner (2.927
# against 3.530 ns). On the extracted tree, subtrees that hold a register more than 0.55 ns before
# the latest partition register (its pin plus the view's max_clock_tree_path) get buffers at their
# heads, and none is made later than it.
# Registers on trunk nets
# The tree builder can hang a register on a net that also feeds leaf buffers. On top run L one
# such register, 630 um from the net's driver, slewed at 164.56 ps at the typical corner against
# 150 ps. Each of them gets a small buffer of its own beside it, as in the partition's first round.
proc isolate_trunk_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set isolated 0
  foreach net [sta::find_all_clk_nets] {
    set buffer_sinks 0
    set register_sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_buf_} $cell]} {
        incr buffer_sinks
      } elseif {[regexp {^sg13g2_s?df} $cell]} {
        lappend register_sinks $iterm
      }
    }
    if {$buffer_sinks == 0} {
      continue
    }
    foreach iterm $register_sinks {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $master "[$inst getName]_clock_isolation"]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block "[$net getName]_isolation_[incr isolated]"]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      $iterm disconnect
      $iterm connect $buffer_net
      [$buffer findITerm X] connect $buffer_net
    }
  }
  global_connect
  puts "eco: $isolated registers taken off trunk nets"
}

proc flat_round {} {
  foreach inst $::clock_cells {
    $inst setDoNotTouch 0
  }
  lassign [view_insertion slow] inside_early inside_late
  set ::balance_block_insertion $inside_late
  set ::balance_skip_pattern scan_lockup_*
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set ::balance_latest [dict create]
  set ::balance_earliest [dict create]
  estimate_parasitics -placement
  read_routed_parasitics
  set ::balance_floor [expr {[clock_latest_below $clock_net] - 0.55}]
  balance_clock_tree $clock_net 3 {global_connect; estimate_parasitics -placement; read_routed_parasitics}

  # The tree's cells, the new buffers among them, are held again for the repair
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbalance_* [$inst getName]]} {
      lappend ::clock_cells $inst
    }
  }
  foreach inst $::clock_cells {
    $inst setDoNotTouch 1
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Global router for the repair
# From the second round on, the first cell that the repair resized stopped the session in the
# global router's database callback (signal 11 in GlobalRouter::addDirtyNet, top run L), as it
# did in the partition's third round. A session that starts the incremental route first gets
# through, so those rounds start it here.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-Metal5
if {$eco_round >= 2} {
  global_route -start_incremental
}

if {$eco_round == 4} {
  useful_skew
} else {
if {$eco_round == 5} {
  isolate_trunk_registers
  estimate_parasitics -placement
  read_routed_parasitics
  flat_round
}
# Repair
# Slew comes first, since the global route stage left long register-port nets of u_regs and the
# reset to the partitions over the 1 ns limit.
repair_design
top_detour::run_all
repair_design
split_slow_nets
# No pin swaps, as in the partition's ECO: one stopped run Y's third round in the global router.
# From the second round on the repair only sizes: buffer removal judges the slew from global
# routes that the session has not made for the first round's new nets, and stopped top run L's
# second round there (signal 11 in GlobalRouter::getPinGridPositions).
set setup_moves [expr {$eco_round >= 2 ? {-skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning}
                                        : {-skip_pin_swap}}]
repair_timing -setup -skip_last_gasp {*}$setup_moves
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05
top_detour::run_all
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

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
set unlocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set unlocked [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Largest legalisation moves
set moves {}
dict for {name location} $unlocked {
  lassign $location x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  lappend moves [list [expr {(abs($new_x - $x) + abs($new_y - $y)) / 1000.0}] $name $x $y]
}
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 4] {
  lassign $move distance name x y
  puts [format "eco: %s moved %.1f um from (%.1f, %.1f)" $name $distance [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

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
# The useful-skew pass and the fifth round change clock nets on purpose
if {[llength $clock_changes] > 0 && $eco_round ni {4 5}} {
  utl::error FLW 80 "[llength $clock_changes] clock nets changed in the repair"
}

# The global router learns of pin changes only while an incremental route runs, and the repair
# came before it. A net that only had a pin connected again kept the router's old pins, so its
# guides led to a removed buffer's place and missed its new loads (335 nets on the first run, and
# 162 new nets had no guides at all). Each changed net is therefore made again within the route.
if {$eco_round < 2} {
  global_route -start_incremental
}
set changed_names [dict keys $changed_nets]
dict for {name net} $changed_nets {
  make_net_again $net
}
puts "eco: [llength $changed_names] nets routed again"

# Left at the default of 50 congestion iterations, the incremental route spent over half an hour
# ripping up nets in the spine, clock nets among them. The detailed router clears what little
# overflow the shorter run leaves.
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
reroute_detours $changed_names
check_guides [lmap name $changed_names {$block findNet $name}]

# Detailed routing
# The clock trunks lose their wires first, as on the partition: read back from the database, a
# trunk with a non-default rule lost long segments in the route without a marker (89 open clock
# nets after top run C).
route_top_trunks_anew
# A pass over the whole die costs several minutes, so the router stops early. Nets that it
# leaves in markers lose their wires and are routed again from their guides.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set drc_report $report_dir/${eco_output}_drc.rpt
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
  puts "eco: cleanup pass $cleanup_passes, [drt::detailed_route_num_drvs] markers on [dict size $marker_nets] nets"
  foreach net [dict values $marker_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
}

# Antennas and fill
# The routed database is kept first, because an hour of routing went with the session when the
# antenna repair stopped. That repair reroutes the diodes' nets globally, and the overflow that
# the incremental route left stopped it (GRT-0232), so it too accepts congestion.
write_db $build_dir/${eco_output}_routed.odb
set diode_cell sg13g2_antennanp
set antenna_rounds 0
while {[drt::detailed_route_num_drvs] == 0 && [check_antennas] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  repair_antennas $diode_cell -iterations 1 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins

set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/${eco_output}_antennas.rpt]
puts "eco: $violations routing violations, $antenna_violations antenna violations, $cleanup_passes cleanup passes, $antenna_rounds antenna rounds"
if {$violations > 0} {
  utl::error FLW 50 "$violations routing violations remain, see $drc_report"
}
if {$antenna_violations > 0} {
  utl::error FLW 51 "$antenna_violations antenna violations remain, see $report_dir/${eco_output}_antennas.rpt"
}
write_db $build_dir/$eco_output.odb
