# Placement of cmc_top with scan chains and repair at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_wire.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set_thread_count $thread_count

read_db $build_dir/2_pdn.odb
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_cell_lib]
  read_liberty -corner $corner $::env(CORR_VIEWS)/cmc_corr_$corner.lib
}
read_constraints
set_top_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Repair buffers belong to no group, so those that land in a fence join it before legalisation.
# Left out, they would be pushed to the fence's edge.
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

# Global placement
# The spine is filled to about a fifth. A target density of 0.5 keeps the solver in one block. At
# 0.7, repair at global route filled the solver's 100 um bins to 87-95% of their area, and detailed
# routing of top run K stopped converging there: 13,252 of its 14,175 markers after the second pass
# lay in the spine between x = 600 and 2,400 um, most of them Metal2 shorts. The routability mode
# counts the bus that passes over the solver and inflates its cells until they fill the spine's
# length (WNS -1.8 ns after repair, against -0.3 without), so it stays off.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Channel clear of logic
# The placer uses the channel beside the spine as spare room for register-port logic, whose wires
# then fill the channel's mouth (1,800 overflow in global routing). Every cell that it put in the
# channel north or south of the spine moves to the spine's nearest row.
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
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || $x < $channel_west || $x > $channel_east
      || ($y > $spine_bottom && $y < $spine_top)} {
    continue
  }
  $inst setLocation $x [expr {$y > $spine_top ? $spine_top - 20000 : $spine_bottom + 10000}]
  incr moved
}
puts "place: $moved cells moved from the channel to the spine"

# Chains by location: eight on clk with the partitions' chains appended, one on ring_clk
# Within a chain the flops follow the placement from scan_in to the first partition's scan_in. In
# band order the last flop of a chain could lie 2 mm from the lockup latch that it feeds, which
# opens on the falling edge of a branch about 1.7 ns ahead of the top registers (six buf_8
# repeaters on the release's worst path, u_solver/u_engine/term_shift[4] to scan_lockup_24).
set ::scan_clock_chains {clk 8 ring_clk 1}
set ::scan_order nearest
source $project_root/flow/scan_stitch.tcl

# A lockup latch passes its data on the falling edge, so the link into a partition's chain has half
# a period. The stitcher leaves the latch at the last top flop, up to 2 mm away (-0.44 ns), so we
# move it and its tie cell beside the partition's scan_in pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      $inst setLocation $x $y
      [[[[$inst findITerm RESET_B] getNet] getFirstOutput] getInst] setLocation $x $y
    }
  }
}
# A chain that ends in a far partition drives its scan_out port straight from the partition's pin,
# which repair_design leaves alone (5.5 ns of slew). A buffer beside the pin hands it that net.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![string match {scan_out*} [$port getName]] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set base [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${base}_buffer"]
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $port disconnect
  set port_net [odb::dbNet_create $block "${base}_port"]
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# Port buffers
# Every port that switches gets a buffer of its own. buffer_ports leaves out scan_en and test_mode,
# which case analysis holds in every mode. It puts each buffer on its pin, outside the core, so the
# buffers move just inside the core edge, where those of the video lanes join their fence.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  $inst setLocation $x $y
  incr port_buffers
}
puts "place: $port_buffers port buffers"
join_fences
detailed_placement

# Slew, capacitance and fanout
source $project_root/flow/top_detour.tcl
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
top_detour::run_all
estimate_parasitics -placement
repair_design
join_fences
detailed_placement

# Setup at placement
# At a target density of 0.5 this repair strung 70 rebuffers within 30 um on a path into the
# solver's request address, 8.7 ns of delay on a path that missed by 3.6 ns. The chains go, and
# the slew repair that follows drives their nets again.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
remove_rebuffer_chains
repair_design
join_fences
detailed_placement
top_detour::run_all
join_fences
detailed_placement
optimize_mirroring

check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_endpoints

# Timing at the slow corner
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
utl::teeFileBegin $report_dir/3_place_timing.rpt
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build_dir/3_place.odb
