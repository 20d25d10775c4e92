# Timing of the scan_en tree, which every sign-off mode holds by case analysis
# Run as: LEVEL=cmc_corr BUILD=build/cmc_corr [CORR=build/cmc_corr] openroad -no_init -exit scripts/scan_en_timing.tcl
# The tester sets scan_en between pulses of the 40 ns shift clock, and a capture pulse follows an
# edge of scan_en by a shift period at least, so scan_en takes half the shift period like the
# scan data ports. The shift constraints are read with scan_en freed from its case value, and its
# paths into every scan flop, clock gate and partition pin are timed at both corners.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow signoff_libs.tcl]

set level $::env(LEVEL)
set build $::env(BUILD)
set status PASS
foreach corner {slow fast} {
  set spef $build/6_final_$corner.spef
  foreach file [list $build/6_final.odb $spef] {
    if {![file exists $file]} {
      puts "scan_en: FAIL, $file is missing"
      exit 1
    }
  }
}

define_corners slow fast
read_timing_views {slow fast}
if {$level eq "cmc_top"} {
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(CORR)/handoff/cmc_corr_$corner.lib
  }
}
read_db $build/6_final.odb
set ::env(SIGNOFF_MODE) shift
set ::env(SDC_FILE) [file join $project_root constraints ${level}_shift.sdc]
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}
read_constraints

# scan_en as a shift-timed input
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 20.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
# The ring's scan flops take scan_en on ring_clk, which is unrelated to clk in shift too. The
# clk-referenced edge is cut from them and a ring_clk-referenced one times them instead.
if {$level eq "cmc_top"} {
  set_input_delay {*}[at_mean_arrival ring_clk] -max 20.0 -add_delay [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -min 0.0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

foreach {side corner} {max slow min fast} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "scan_en: FAIL, no $side path from scan_en at the $corner corner"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  set count [llength [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "scan_en: %s %s at %s: worst slack %.3f ns, %d endpoints below 0" $level \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $count]
  report_checks -from [get_ports scan_en] -path_delay $side -corner $corner -format end -group_path_count 3
  if {$slack < 0} {
    set status FAIL
  }
}
puts "scan_en: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
