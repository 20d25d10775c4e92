# Synthesis of one level to the kit's slow corner
yosys -import
source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set clock_period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir

proc count_selected {args} {
  regexp {(\d+)} [tee -q -s result.string select -count {*}$args] -> count
  return $count
}

# Kit cells and SRAMs as black boxes
read_liberty -lib $slow_cell_lib
foreach lib $sram_slow_libs {
  read_liberty -lib $lib
}

# Elaboration
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach {name value} $::env(PARAMETERS) {
  lappend slang_args -G $name=$value
}
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A black box's instances carry its default parameters, which the timer reads as an override
foreach module $::env(BLACK_BOXES) {
  setparam -unset KNOTS t:$module
}

# Units keep their own module so that reports and timing paths name them
foreach module [split [tee -q -s result.string select -list-mod A:top %n] "\n"] {
  if {![regexp {^((corr|top)_[a-z0-9_]+)(\$.*)?$} $module -> unit]} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
  if {$unit ne $module && [count_selected =$unit] == 0} {
    chtype -map $module $unit
    yosys rename $module $unit
  }
}
scratchpad -set flatten.separator /

# Register arrays become one register a word before synthesis, named array[word]. Left to the
# memory passes, arrays written on one edge are merged into a single wide word named after word 0,
# whose bits then pair with no register of the RTL.
yosys proc
memory_collect
memory_map

# Generic synthesis
# Without the generic ABC pass (-noabc) the Kogge-Stone carry trees reach the delay mapping intact.
# State machines keep their RTL encoding (-nofsm), so that every state register pairs with the RTL's.
synth -top $design -flatten -noabc -nofsm -booth -extra-map +/choices/kogge-stone.v

# Register names survive mapping for the equivalence proofs
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
set dont_use_args {}
foreach cell [concat $dont_use_cells sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args
opt

# Logic, mapped for delay
# ABC sees neither wires nor the ageing derate, so it aims at what is left of the period after
# the 1.092 derate, the 0.22 ns uncertainty and a reserve for wire, fanout and clock tree (1.3 ns
# unless ABC_RESERVE_PS says otherwise). At the full period it trades fast adders for ripple
# chains that miss after placement.
set abc_reserve_ps [expr {[info exists ::env(ABC_RESERVE_PS)] ? $::env(ABC_RESERVE_PS) : 1300}]
set abc_target_ps [expr {int($clock_period_ps / 1.092 - 220 - $abc_reserve_ps)}]
set abc_script $out_dir/abc_delay.script
set script_file [open $abc_script w]
puts $script_file "strash\ndch -f\nmap -D $abc_target_ps\ntopo\nbuffer -N 8\nupsize -D $abc_target_ps\ndnsize -D $abc_target_ps\nstime -p"
close $script_file
setundef -zero
abc -script $abc_script -liberty $slow_cell_lib {*}$dont_use_args -D $abc_target_ps
splitnets
opt_clean -purge

# Constants and checks
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Cell counts over the flattened design, after the netlist is written
setattr -mod -unset keep_hierarchy *
flatten
set all_cells [count_selected t:*]
set buffer_cells [count_selected t:sg13g2_buf_*]
set tie_cells [count_selected t:sg13g2_tiehi t:sg13g2_tielo]
set macro_cells [count_selected t:RM_IHPSG13_*]
set flop_cells [count_selected t:sg13g2_dfrbp*]
set block_cells 0
foreach module $::env(BLACK_BOXES) {
  incr block_cells [count_selected t:$module]
}
set stat_args [list -liberty $slow_cell_lib]
foreach lib $sram_slow_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$stat_args
set stat_file [open $out_dir/synth_stat.txt]
regexp {Chip area for [^:]*: ([0-9.]+)} [read $stat_file] -> area
close $stat_file
set report [open $out_dir/synth_cells.txt w]
puts $report "design $design"
puts $report "cells $all_cells"
puts $report "buffers $buffer_cells"
puts $report "ties $tie_cells"
puts $report "macros $macro_cells"
puts $report "blocks $block_cells"
puts $report "flops $flop_cells"
puts $report "logic_cells [expr {$all_cells - $buffer_cells - $tie_cells - $block_cells}]"
puts $report "area_um2 $area"
close $report
