# Clock trees of cmc_top, then repair at both corners
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_wire.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set_thread_count $thread_count

read_db $build_dir/3_place.odb
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [set ${corner}_cell_lib]
  read_liberty -corner $corner $::env(CORR_VIEWS)/cmc_corr_$corner.lib
}
read_constraints
set_top_wire_estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Repair and tree buffers belong to no group, so those that land in a fence join it before
# legalisation. Left out, they would be pushed to the fence's edge.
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

# Sinks off the tree
# The builder balances hardened blocks against registers only through a long chain of delay
# buffers at the root, and its H-tree reaches the video registers on the die's edges 0.5 to 0.8 ns
# after the spine's. So we build the register tree without them, and give the partition pins, each
# video fence and the lockup latches of each partition a branch of their own.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
    $iterm disconnect
  }
}
set video_groups [dict create]
foreach region [$block getRegions] {
  if {![string match video_* [$region getName]]} {
    continue
  }
  set sinks {}
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] eq $clock_net} {
      lappend sinks $pin
      $pin disconnect
    }
  }
  dict set video_groups [$region getName] $sinks
}

# Lockup latches
# Each latch stands beside the scan_in pin of the partition that it feeds and is clocked from that
# partition's side, about as early as its clk pin. The element before it then launches after the
# latch has closed, so the latch needs no hold buffers, and its data leaves on the falling edge,
# half a period ahead of the partition's registers. On the register tree the latches came 1.1 ns
# after the flops that feed them (hold -1.04 ns).
set lockup_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  # Repair may have buffered a long latch output on its way to the partition
  set partition ""
  set nets [list [[$inst findITerm Q] getNet]]
  while {$partition eq "" && [llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set partition [$load getName]
        } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  if {$partition eq ""} {
    utl::error FLW 70 "lockup latch [$inst getName] feeds no partition"
  }
  set gate [$inst findITerm GATE_N]
  $gate disconnect
  dict lappend lockup_groups $partition $gate
}
puts "cts: [llength [concat {*}[dict values $lockup_groups]]] lockup latches on [dict size $lockup_groups] partition branches"

# Register trees of clk and ring_clk
# Leaves hold 8 sinks at most under the kit's fanout limit, and repeaters every 300 um carry the
# trunk out to the spine's ends.
set cts_options {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 300 -apply_ndr none -dont_use_dummy_load}
clock_tree_synthesis {*}$cts_options
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Root, trunk and hub
# The port's net holds only a buffer beside the pin. From there a trunk runs down the channel to
# the spine centre, where a hub drives the builder's trees, the lockup branches and the lines to
# the splits north and south of the spine. The partition pins then lie 777 um from the hub on
# either side, so that the four pins meet without delay buffers.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set channel_x 0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  set channel_x [expr {round($channel_x + $x / [llength $partition_pins])}]
}
set hub_y [[$block getCoreArea] yCenter]
set port_y [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin] - 30000}]

proc clock_buffer {name source x y} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

# Buffers at most 300 um apart along a path of corner points, the first at its start.
# Returns the last net.
proc clock_line {name source points} {
  set legs {}
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / 300000.0)))}]
  set net $source
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * ($i - 1) / double($count)}]
    lassign [lindex $points 0] x y
    foreach leg $legs {
      lassign $leg from to size
      if {$along <= $size} {
        set share [expr {$size > 0 ? $along / $size : 0.0}]
        set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}]
        set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
        break
      }
      set along [expr {$along - $size}]
    }
    set net [clock_buffer "${name}_$i" $net $x $y]
  }
  return $net
}

set tree_roots [$clock_net getITerms]
set trunk_net [clock_line clk_trunk $clock_net [list [list $channel_x $port_y] [list $channel_x $hub_y]]]
set hub_net [clock_buffer clk_hub $trunk_net $channel_x $hub_y]
set register_net [clock_buffer clk_registers $hub_net $channel_x $hub_y]
foreach iterm $tree_roots {
  $iterm disconnect
  $iterm connect $register_net
}

# Delay chain of the builder
# The builder balances its tree of ungated registers against the tree of clock gates from the
# port, with a chain of delay buffers at the ungated root whose first buffer stands by the port.
# Fed from the hub, that buffer's wire ran to the north edge and back, and the ungated registers
# came 0.4 ns after the gated ones. The chain moves to the hub, and buffers leave it from its end
# while the ungated mean stays above the gated one.
proc gated_sink {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The delay buffer nearest the sinks on the clock path of a pin
proc last_delay {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    if {[regexp {^delaybuf_[0-9]+_clk$} [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc tree_groups {} {
  set sums {0 0 0 0}
  set example ""
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match scan_lockup_* [[$iterm getInst] getName]]} {
      continue
    }
    set gated [gated_sink $iterm]
    if {!$gated && $example eq "" && [last_delay $iterm] ne ""} {
      set example $iterm
    }
    lset sums [expr {2 * $gated}] [expr {[lindex $sums [expr {2 * $gated}]] + [dict get $corners slow]}]
    lset sums [expr {2 * $gated + 1}] [expr {[lindex $sums [expr {2 * $gated + 1}]] + 1}]
  }
  lassign $sums free_sum free_count gated_sum gated_count
  return [list [expr {$free_sum / $free_count * 1e9}] [expr {$gated_sum / $gated_count * 1e9}] $example]
}

lassign [tree_groups] free_mean gated_mean example
set delay [expr {$example eq "" ? "" : [last_delay $example]}]
while {$delay ne ""} {
  $delay setLocation $channel_x $hub_y
  set delay [last_delay [$delay findITerm A]]
}

# Root buffers out of the channel
# The builder stood the root buffers of the register tree in the channel just north of the spine.
# Fed from the hub, their nets ran up through the channel's mouth and back, beside the trunk and
# the line to the north split. Root buffers within 60 um of the spine in the channel move to the
# hub.
set spine_bottom -inf
set spine_top inf
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] < $hub_y} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set roots_moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[regexp {^clkbuf_(regs_)?0_} [$inst getName]] && abs($x - $channel_x) < 20000
      && (($y > $spine_top && $y < $spine_top + 60000) || ($y < $spine_bottom && $y > $spine_bottom - 60000))} {
    $inst setLocation $channel_x $hub_y
    incr roots_moved
  }
}
puts "cts: $roots_moved root buffers moved from the channel to the hub"
estimate_parasitics -placement
set trimmed 0
while {1} {
  lassign [tree_groups] free_mean gated_mean example
  set last [expr {$example eq "" ? "" : [last_delay $example]}]
  if {$last eq "" || $free_mean < $gated_mean + 0.08} {
    break
  }
  set master [$last getMaster]
  set location [$last getLocation]
  set input_net [[$last findITerm A] getNet]
  set output_net [[$last findITerm X] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $last} {
      lappend loads $iterm
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement

  # The first buffer of the chain also drives its long wire, and taking it out can overshoot.
  # It goes back in, under a name of its own, when the registers would end further apart.
  lassign [tree_groups] after_free after_gated example
  if {$after_gated - $after_free > $free_mean - $gated_mean} {
    set buffer [odb::dbInst_create $block $master clk_registers_delay_buffer]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block clk_registers_delay]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    estimate_parasitics -placement
    break
  }
  set free_mean $after_free
  set gated_mean $after_gated
  incr trimmed
}
puts [format "cts: ungated registers %.3f ns, gated %.3f ns, after %d delay buffers taken out" $free_mean $gated_mean $trimmed]

set north_pins {}
set south_pins {}
set north_y 0
set south_y 0
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  if {$y > $hub_y} {
    lappend north_pins $iterm
    set north_y [expr {$north_y + $y / 2}]
  } else {
    lappend south_pins $iterm
    set south_y [expr {$south_y + $y / 2}]
  }
}

# Splits
# A line runs from the hub up the channel and one down it, each to the level of its side's
# partition pins, where a split drives those pins and the video branches of that side. Only these
# lines and the trunk from the port pass the channel's mouths at the spine. With every branch
# starting at the hub, seven ran side by side through the south mouth and global routing
# overflowed there (104).
# The hub's branches start a spread away from it, each towards its own side: the lines north and
# south in the channel's column, the lockup lines east and west along lanes of their own. Started
# on the hub, they all left it through the same gcells.
set hub_spread 30000
set split_nets [dict create \
  north [clock_buffer clk_split_north [clock_line clk_north $hub_net [list [list $channel_x [expr {$hub_y + $hub_spread}]] [list $channel_x $north_y]]] $channel_x $north_y] \
  south [clock_buffer clk_split_south [clock_line clk_south $hub_net [list [list $channel_x [expr {$hub_y - $hub_spread}]] [list $channel_x $south_y]]] $channel_x $south_y]]
set split_y [dict create north $north_y south $south_y]

# Branch from a split to a group of sinks, up or down the channel and then along the edge, or
# from the hub along the spine and then up or down an outer margin
proc clock_branch {name sinks {spine_first 0}} {
  global block channel_x hub_y hub_net split_nets split_y hub_spread
  set target_x 0
  set target_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set target_x [expr {$target_x + $x / [llength $sinks]}]
    set target_y [expr {$target_y + $y / [llength $sinks]}]
  }
  if {$spine_first} {
    # Lanes three spreads north or south of the hub, by the side of the sinks
    set start_x [expr {$channel_x + ($target_x > $channel_x ? $hub_spread : -$hub_spread)}]
    set lane_y [expr {$hub_y + ($target_y > $hub_y ? 3 : -3) * $hub_spread}]
    set points [list [list $start_x $lane_y] [list $target_x $lane_y] [list $target_x $target_y]]
    set source $hub_net
  } else {
    set side [expr {$target_y > $hub_y ? "north" : "south"}]
    set start_y [dict get $split_y $side]
    set points [list [list $channel_x $start_y] [list $channel_x $target_y] [list $target_x $target_y]]
    set source [dict get $split_nets $side]
  }
  set net [clock_line $name $source $points]
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $net
}

clock_branch clk_partition_north $north_pins
clock_branch clk_partition_south $south_pins
# The latches stand at the partitions' outer edges, so their branches take the spine and the outer
# margins rather than cross a partition.
dict for {partition gates} $lockup_groups {
  clock_branch clk_lockup_$partition $gates 1
}

# Video fence leaves
# Each fence's 35 registers hang in groups of up to 8, sorted along the fence, on one buffer each
proc clock_leaves {name net sinks} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $sinks]
  set groups [expr {int(ceil([llength $sorted] / 8.0))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set i 0} {$i < $groups} {incr i} {
    set group [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $group]}]
      set y [expr {$y + $pin_y / [llength $group]}]
    }
    set leaf [clock_buffer "${name}_leaf_$i" $net $x $y]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

dict for {name sinks} $video_groups {
  clock_leaves clk_$name [clock_branch clk_$name $sinks] $sinks
}
join_fences
detailed_placement
estimate_parasitics -placement

# Balance
# A partition's registers sit behind its clk pin by its view's insertion delay, from its
# min_clock_tree_path to its max_clock_tree_path. The latest of the register tree's mean, the
# partitions' registers (pins plus the middle of that range) and the video fences sets the target,
# and every other branch gets delay buffers at its head until it meets it. The lockup latches stay
# early on purpose.
proc sink_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e9}]
}

proc branch_arrival {sinks offset} {
  set arrival $offset
  foreach iterm $sinks {
    set arrival [expr {$arrival + [sink_arrival $iterm] / [llength $sinks]}]
  }
  return $arrival
}

proc tree_arrival {} {
  set arrivals {}
  lassign [::clock_arrival::measure clk] name pins means
  dict for {pin corners} $pins {
    if {![string match u_video_* [get_full_name $pin]] && ![string match scan_lockup_* [get_full_name $pin]]} {
      lappend arrivals [dict get $corners slow]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e9}]
}

lassign [view_insertion slow] inside_early inside_late
set inside [expr {($inside_early + $inside_late) / 2}]
set branches [dict create clk_partition_north [list $north_pins $inside] clk_partition_south [list $south_pins $inside]]
dict for {name sinks} $video_groups {
  dict set branches clk_$name [list $sinks 0.0]
}
set target [tree_arrival]
puts [format "cts: register tree mean %.3f ns" $target]
dict for {name branch} $branches {
  set arrival [branch_arrival {*}$branch]
  puts [format "cts: %s at %.3f ns" $name $arrival]
  set target [expr {max($target, $arrival)}]
}
dict set branches clk_registers {}
puts [format "cts: target %.3f ns" $target]

# Delay buffers (sg13g2_buf_4) go in a few at a time at about 0.11 ns each, beside the branch's
# head, and the branch is measured again. They are legalised once at the end, since they move only
# a few um, and a legalisation of the whole top in every round took most of the stage.
# They fill columns of eight rows on either side of the head, 5 um apart, so that most links are
# one row long and every column fits the channel. Stacked above and below the head in turn, up to
# 40 links of growing length overlapped in the head's column.
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set delays 0
dict for {name branch} $branches {
  set head [[$block findInst [expr {$name eq "clk_registers" ? "clk_registers_buffer" : "${name}_1_buffer"}]] findITerm A]
  lassign [$head getAvgXY] found head_x head_y
  set added 0
  while {1} {
    set arrival [expr {$name eq "clk_registers" ? [tree_arrival] : [branch_arrival {*}$branch]}]
    set count [expr {int(($target - $arrival - 0.02) / 0.11)}]
    if {$arrival > $target - 0.08 || $added >= 40} {
      break
    }
    for {set i 0} {$i < max(1, $count)} {incr i} {
      incr added
      set column [expr {($added - 1) / 8}]
      set row [expr {$column % 2 ? 7 - ($added - 1) % 8 : ($added - 1) % 8}]
      set net [clock_buffer clk_delay_[incr delays] [$head getNet] [expr {$head_x + ($column % 2 ? -1 : 1) * ($column / 2 + 1) * 5000}] [expr {$head_y + ($row - 4) * 3780}]]
      $head disconnect
      $head connect $net
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %s at %.3f ns after %d delay buffers" $name $arrival $added]
}

# Registers early against the partitions
# Flat skew counts every clk register of both levels, and a partition's latest register sits its
# view's max_clock_tree_path behind its pin. On top run H the second bus stage came 0.6 ns before
# the latest partition register. Subtrees that hold a register more than 0.55 ns before it get
# buffers at their heads, and none is made later than it.
set ::balance_block_insertion $inside_late
set ::balance_skip_pattern scan_lockup_*
set clock_net [[$block findBTerm clk] getNet]
set ::balance_latest [dict create]
set ::balance_earliest [dict create]
set ::balance_floor [expr {[clock_latest_below $clock_net] - 0.55}]
balance_clock_tree $clock_net 3 {estimate_parasitics -placement}
join_fences
detailed_placement

# Trunk rule and clock layers
source $project_root/build/grade/clock_rules.tcl

# Repair on the built tree
# The port budgets count from the registers' mean arrival, so the constraints are read again.
# scan_en and test_mode are left free for repair_design, which then buffers their 3,400 and 40
# loads. Setup and hold are repaired in the func mode, where scan_en is held at 0 as in sign-off.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports test_mode]
source $project_root/flow/top_detour.tcl
estimate_parasitics -placement
repair_design
join_fences
detailed_placement
top_detour::run_all
estimate_parasitics -placement
repair_design
set ::env(SIGNOFF_MODE) func
read_constraints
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

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
utl::teeFileBegin $report_dir/4_cts_timing.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded -digits 3
clock_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build_dir/4_cts.odb
