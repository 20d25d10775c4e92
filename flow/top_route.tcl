# Routing of cmc_top: global (ROUTE_STAGE=global) or detailed (ROUTE_STAGE=detailed)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_wire.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
source [file join [file dirname [info script]] signoff_libs.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] top_detour.tcl]
set_thread_count $thread_count

set stage $::env(ROUTE_STAGE)
set input [dict get {global 4_cts detailed 5_global_route} $stage]
read_db $build_dir/$input.odb
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_cell_lib]
  read_liberty -corner $corner $::env(CORR_VIEWS)/cmc_corr_$corner.lib
}
set ::clock_tree_built 1
read_constraints
set_top_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Repair and diode cells belong to no group, so those that land in a fence join it before
# legalisation. Left out, they would be pushed to the fence's edge.
proc join_fences {} {
  set block [ord::get_db_block]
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
}

# Worst setup and hold slack at each corner
proc timing_figures {} {
  report_tns -digits 3
  foreach corner {slow fast} {
    set worst [dict create max inf min inf]
    foreach check {max min} {
      foreach path [find_timing_paths -scenes $corner -path_delay $check -group_path_count 1] {
        dict set worst $check [expr {min([dict get $worst $check], [get_property $path slack])}]
      }
    }
    puts [format "timing %s: setup %.3f ns, hold %.3f ns" $corner [dict get $worst max] [dict get $worst min]]
  }
}

if {$stage eq "global"} {
  # Channel mouths clear
  # Repair and hold buffers of spine nets that the tree step put into the channel within 60 um of
  # the spine crowd its mouths (26 overflows after 50 iterations). They move into the spine. Clock
  # cells stay where the tree put them.
  set core [$block getCoreArea]
  set channel_west inf
  set channel_east -inf
  set spine_bottom -inf
  set spine_top inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xCenter]} {
      set channel_west [expr {min($channel_west, [$box xMax])}]
    } else {
      set channel_east [expr {max($channel_east, [$box xMin])}]
    }
    if {[$box yMin] < [$core yCenter]} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
  set mouth 60000
  set moved 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock] || $x < $channel_west || $x > $channel_east
        || ($y > $spine_bottom && $y < $spine_top) || $y > $spine_top + $mouth || $y < $spine_bottom - $mouth} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {!$clock_cell} {
      $inst setLocation $x [expr {$y > $spine_top ? $spine_top - 20000 : $spine_bottom + 10000}]
      incr moved
    }
  }
  puts "route: $moved cells moved from the channel's mouths to the spine"

  # Antenna diodes at the partitions' edges
  # The abstract's antenna areas hold no layer, so the checker cannot tell on which layer the
  # partition's wiring reaches the gates behind its inputs. A diode goes beside each input pin
  # and beside each gate that an output drives.
  set antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } else {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend targets $other
          }
        }
      }
      foreach target $targets {
        set diode [odb::dbInst_create $block $antenna_master "antenna_[incr diodes]"]
        lassign [$target getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  puts "antenna: $diodes diodes at partition pins"

  join_fences
  global_connect
  detailed_placement
  check_placement -verbose
  check_supply_pins

  # Clock nets that drive tree cells and registers
  # The grade's rule counts a net with any register on it as a leaf, but the builder leaves nets
  # that drive leaf buffers and a few registers besides, and scripts/check_clock_rule.py holds
  # those to the trunk rule. They take it here.
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set mixed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
        $net setNonDefaultRule $trunk_rule
        incr mixed
        break
      }
    }
  }
  puts "route: trunk rule on $mixed clock nets that drive both tree cells and registers"

  # Layers and capacity
  # Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. The spine needs
  # more of Metal3 than a partition does: at 0.3 the spine's cut beside the solver kept 52 of
  # horizontal overflow (top run D). The bus and the solver's nets cross the solver on Metal5, where
  # top run K kept 35 of overflow at 0.15 beside the solver and the router gave up clock rules one
  # net at a time, so Metal4 and Metal5 keep 0.1. Clock nets keep the trunk layers that the tree
  # step set.
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1

  global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_global_route_congestion.rpt -verbose

  # Video fences off
  # The video fences are 66 to 82% full after the tree, and the hold buffers of the video ports
  # overfilled one (DPL-0016). Their registers are placed by now, so the fences go before the
  # repair, and new cells sit beside them.
  foreach region [$block getRegions] {
    if {[string match video_* [$region getName]]} {
      foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
          $group removeInst $inst
        }
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }

  # Repair on the routes
  # Hold keeps a margin of 0.05 ns, since 0.03 left nothing at sign-off.
  estimate_parasitics -global_routing
  utl::teeFileBegin $report_dir/5_global_route_before.rpt
  timing_figures
  clock_figures
  utl::teeFileEnd
  global_route -start_incremental
  repair_design
  join_fences
  detailed_placement
  top_detour::run_all
  repair_design
  repair_timing -setup -skip_last_gasp
  remove_rebuffer_chains
  repair_timing -hold -hold_margin 0.05
  join_fences
  detailed_placement
  top_detour::run_all
  join_fences
  detailed_placement
  check_placement -verbose
  global_connect
  check_supply_pins
  global_route -end_incremental -congestion_report_file $report_dir/5_global_route_congestion_repair.rpt

  # Timing and clock on the routes
  estimate_parasitics -global_routing
  utl::teeFileBegin $report_dir/5_global_route_timing.rpt
  timing_figures
  report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  clock_figures
  set slow_clock_pins 0
  foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > 0.5} {
      incr slow_clock_pins
    }
  }
  puts "clock transition above 0.5 ns: $slow_clock_pins pins"
  utl::teeFileEnd
  write_db $build_dir/5_global_route.odb
} else {
  # Diodes and jumpers on the global routes
  # The margin covers the longer wires that detailed routing makes of a guide.
  set diode_cell sg13g2_antennanp
  repair_antennas $diode_cell -iterations 5 -ratio_margin 20
  join_fences
  detailed_placement
  check_placement -verbose

  # Fill
  # Decap cells next to routed Metal1 break M1.b in the kit's deck, so the rows get plain fill only.
  # Fill goes in ahead of routing, which then keeps clear of the fill cells' own shapes.
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_supply_pins

  # Detailed routing
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  set route_args [list -output_drc $report_dir/5_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # Antennas left by the detailed routes
  # Each round takes the fill out so that the diodes find sites next to their gates.
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 20
    join_fences
    detailed_placement
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    check_supply_pins
    detailed_route {*}$route_args
  }

  # Results
  set violations [drt::detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $report_dir/5_route_antennas.rpt]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $diode_cell} {
      incr diodes
    }
  }
  puts "route: $violations routing violations, $antenna_violations antenna violations, $diodes diodes, $antenna_rounds repair rounds after routing"
  if {$violations > 0} {
    utl::error FLW 30 "$violations routing violations remain, see $report_dir/5_route_drc.rpt"
  }
  if {$antenna_violations > 0} {
    utl::error FLW 31 "$antenna_violations antenna violations remain, see $report_dir/5_route_antennas.rpt"
  }
  write_db $build_dir/5_route.odb
}
