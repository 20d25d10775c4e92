# Flat timing of cmc_top with its four partitions linked in, one mode and one corner a session.
# Run from the project root: MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl

source [file join [file dirname [info script]] .. flow common.tcl]
# The cell Liberty that both levels' sign-off reads (the flow platform's copy of the kit's
# views), so that flat figures compare with the levels' own. The kit's newer revision reads
# about 0.3 ns slower on the partition's LUT paths.
set kit_slow_cell_lib $slow_cell_lib
set kit_fast_cell_lib $fast_cell_lib
source [file join [file dirname [info script]] .. flow signoff_libs.tcl]
cd $project_root

# The kit's own cell Liberty on request, for the integration notes' comparison
if {[info exists ::env(CELL_LIBERTY)] && $::env(CELL_LIBERTY) eq "kit"} {
  set slow_cell_lib $kit_slow_cell_lib
  set fast_cell_lib $kit_fast_cell_lib
} elseif {[info exists ::env(CELL_LIBERTY)] && $::env(CELL_LIBERTY) ne "platform"} {
  puts "FAIL no cell Liberty $::env(CELL_LIBERTY)"
  exit 1
}

set mode $::env(MODE)
set corner $::env(CORNER)
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set top_netlist [setting TOP_NETLIST build/cmc_top/6_final.v]
set corr_netlist [setting CORR_NETLIST build/cmc_corr/6_final.v]
set top_spef [setting TOP_SPEF build/cmc_top/6_final_$corner.spef]
set corr_spef [setting CORR_SPEF build/cmc_corr/6_final_$corner.spef]
set partitions {u_corr0 u_corr1 u_corr2 u_corr3}

# Limits from the specification's clock budgets, in ns
set max_skew 0.6
set max_insertion 5.1
set max_partition_insertion 2.8
set max_top_insertion 2.3

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc stop {message} {
  puts "FAIL $message"
  puts "flat timing $::mode $::corner: FAIL"
  exit 1
}

# Constraint file and ageing of each mode
set modes {
  func        {constraints/cmc_top_func.sdc 1}
  func_fresh  {constraints/cmc_top_func.sdc 0}
  shift       {constraints/cmc_top_shift.sdc 1}
  shift_fresh {constraints/cmc_top_shift.sdc 0}
}
if {![dict exists $modes $mode] || $corner ni {slow fast}} {
  stop "no mode $mode or corner $corner"
}
lassign [dict get $modes $mode] sdc_file aged

# Inputs
# A level without parasitics is timed on its netlist alone for a first look, and the run fails.
set spef_files [list $top_spef $corr_spef]
foreach file [list $top_netlist $corr_netlist $sdc_file {*}$spef_files] {
  if {$file ne "none" && ![file isfile $file]} {
    stop "$file is missing"
  }
}
puts "flat timing $mode $corner: $top_netlist, $corr_netlist, parasitics $top_spef, $corr_spef"
puts "cell Liberty: $slow_cell_lib, $fast_cell_lib"

# Views and netlists
read_timing_views $corner
read_verilog $corr_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set link_status [catch {link_design cmc_top} link_error]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$link_status} {
  stop "cmc_top does not link: $link_error"
}

# Every partition must be its netlist, and every leaf a library cell
set black_boxes [regexp -all -line {^Warning.*Creating black box} $link_log]
if {$black_boxes > 0} {
  stop "$black_boxes modules are missing, and their instances are left as black boxes"
}
foreach partition $partitions {
  set inst [get_cells -quiet $partition]
  if {[llength $inst] == 0 || ![get_property $inst is_hierarchical]} {
    stop "$partition is not linked to the partition's netlist"
  }
}
puts "linked: [llength [get_cells -hierarchical * -filter is_hierarchical==0]] leaf instances"

# Constraints of the mode
# The partitions' reset pins that the SDC bounds for the hardened block are hierarchical pins
# here, so STA-1551 on them is expected, and the port bound on rst_n covers the same paths.
set ::env(AGED) $aged
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_status [catch {source $sdc_file} sdc_error]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$sdc_status} {
  stop "$sdc_file stopped: $sdc_error"
}
set misses [regexp -all -line {^Warning.*not found} $sdc_log]
if {$misses > 0} {
  fail "$misses constraints in $sdc_file match nothing"
}

# Parasitics, after the constraints, so that their port loads are in the reduced networks
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$corr_spef ne "none"} {
  foreach partition $partitions {
    read_spef -path $partition $corr_spef
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
puts -nonewline $annotation
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {"none" in $spef_files} {
  fail "timed without parasitics for [expr {$top_spef eq "none" ? "the top" : "the partitions"}]"
} elseif {$unannotated > 0 || $partial > 0} {
  fail "$unannotated drivers have no parasitics and $partial have them in part"
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  puts [join [lrange [split $annotation "\n"] 0 40] "\n"]
}

# Path groups
# Port budgets are referred to the mean clock arrival of the registers. Flat, that mean takes
# in the partitions' registers, which the top's own sign-off leaves out, so paths from and to
# the ports are reported here and judged there.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]
set internal_groups {}
foreach group [sta::path_group_names] {
  if {$group ni {ports unconstrained}} {
    lappend internal_groups $group
  }
}

# Worst and total slack, one path an endpoint
proc slack_figures {check groups} {
  set selection [list -path_delay $check -path_group $groups]
  set worst inf
  foreach path [find_timing_paths {*}$selection -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set endpoints [dict create]
  foreach path [find_timing_paths {*}$selection -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && (![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint])} {
      dict set endpoints $endpoint $slack
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $endpoints]]
  set units [dict create]
  foreach endpoint [dict keys $endpoints] {
    dict incr units [lindex [split $endpoint /] 0]
  }
  return [list $worst $total [dict size $endpoints] $units]
}

set level_pins [get_pins -of_objects [get_cells $partitions]]
foreach {check name} {max setup min hold} {
  lassign [slack_figures $check $internal_groups] worst total count units
  puts [format "FIGURE %s %s %s wns_ns %.3f tns_ns %.3f failing %d" $mode $corner $name $worst $total $count]
  dict for {unit number} $units {
    puts [format "    %-24s %d" $unit $number]
  }
  if {$worst == inf} {
    fail "no $name check between registers"
  } elseif {$worst < 0} {
    fail [format "%s slack %.3f ns, %d endpoints, total %.3f ns" $name $worst $count $total]
  }
  set worst inf
  foreach path [find_timing_paths -path_delay $check -path_group $internal_groups -through $level_pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "       between levels: wns %.3f ns" $worst]
  lassign [slack_figures $check ports] worst total count units
  puts [format "       ports (not judged): wns %.3f ns, tns %.3f ns, %d failing endpoints" $worst $total $count]
}

# Clock arrival at every clk register and SRAM clock pin, midway between early and late
proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

if {$corner eq "slow"} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set arrivals [get_full_name $pin] [mid_arrival $pin]
  }
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $sorted 0 1] earliest_pin earliest
  lassign [lrange $sorted end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]

  # Each partition from its clk pin, taken at the first cells on the pin's net inside it
  set top_insertion 0.0
  set partition_insertion 0.0
  foreach partition $partitions {
    set pin_arrival inf
    foreach pin [get_pins -of_objects [get_nets $partition/clk] -filter "direction==input"] {
      if {![get_property $pin is_hierarchical]} {
        set pin_arrival [expr {min($pin_arrival, [mid_arrival $pin])}]
      }
    }
    set inside [dict filter $arrivals key $partition/*]
    set deepest [tcl::mathfunc::max {*}[dict values $inside]]
    puts [format "clock %s: pin %.3f ns, %d sinks at %.3f to %.3f ns" $partition $pin_arrival \
      [dict size $inside] [tcl::mathfunc::min {*}[dict values $inside]] $deepest]
    set top_insertion [expr {max($top_insertion, $pin_arrival)}]
    set partition_insertion [expr {max($partition_insertion, $deepest - $pin_arrival)}]
  }
  puts [format "FIGURE %s %s clock sinks %d insertion_ns %.3f skew_ns %.3f top_to_pins_ns %.3f partition_ns %.3f" \
    $mode $corner [dict size $arrivals] $latest $skew $top_insertion $partition_insertion]
  puts "       earliest $earliest_pin, latest $latest_pin"
  foreach {figure value limit} [list skew $skew $max_skew insertion $latest $max_insertion \
                                  "top insertion to the partition pins" $top_insertion $max_top_insertion \
                                  "partition insertion" $partition_insertion $max_partition_insertion] {
    if {$value > $limit} {
      fail [format "clock %s %.3f ns over the limit of %.1f ns" $figure $value $limit]
    }
  }
}

# Paths that set the clock
# The statement of work names the solver's 40-bit accumulate and its conditioning shift, the LUT
# interpolator, the matrix multipliers and the paths between the levels. The conditioning shift
# starts at the accumulator's guard bits and term_continue, which reach the term register and the
# accumulator's bits below 37 only through the halving select.
proc registers_matching {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set top_registers [registers_matching {^(?!u_corr[0-3]/)}]
set partition_registers [registers_matching {^u_corr[0-3]/}]
set guard_registers [registers_matching {^u_solver/u_engine/u_mac/(accumulator\[3[7-9]\]|term_continue)\$}]
if {[llength $guard_registers] != 4} {
  fail "[llength $guard_registers] start registers of the conditioning shift, expected accumulator\[37\] to \[39\] and term_continue"
}
foreach {name from to} [list \
    "solver accumulate" all [registers_matching {^u_solver/u_engine/u_mac/.*accumulator}] \
    "solver conditioning shift to the term" $guard_registers \
      [registers_matching {^u_solver/u_engine/u_mac/term\[[0-9]+\]\$}] \
    "solver conditioning shift to the accumulator" $guard_registers \
      [registers_matching {^u_solver/u_engine/u_mac/accumulator\[([0-9]|[12][0-9]|3[0-6])\]\$}] \
    "LUT interpolator" all [registers_matching {^u_corr[0-3]/u_lut3d/}] \
    "matrix multipliers" all [registers_matching {^u_corr[0-3]/u_matrix/}] \
    "top to partitions" $top_registers $partition_registers \
    "partitions to top" $partition_registers $top_registers] {
  if {[llength $to] == 0 || [llength $from] == 0} {
    fail "no registers for the paths of the $name"
    continue
  }
  if {$from ne "all" && [string match "solver conditioning*" $name]} {
    puts "GROUP $name: from [lsort [lmap cell $from {get_full_name $cell}]], to [llength $to] registers"
  }
  # Data pins only, so that the reset tree's recovery checks do not stand for the group
  set arguments [list -path_delay max -to [get_pins -of_objects $to -filter "name == D"]]
  if {$from ne "all"} {
    lappend arguments -from $from
  }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if {$path eq ""} {
    fail "no timed path for the $name"
    continue
  }
  puts [format "NAMED %s %s %s: slack %.3f ns, %s to %s" $mode $corner $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst paths in full
report_checks -path_delay max -path_group $internal_groups -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -path_group $internal_groups -format full_clock_expanded -fields {slew cap fanout} -digits 3

puts "flat timing $mode $corner: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
