# Parasitics of the routed cmc_top for its ECO stage, per corner
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "5_route"}]
set output_dir $build_dir/[expr {[info exists ::env(EXTRACT_DIR)] ? $::env(EXTRACT_DIR) : "eco"}]
read_db $build_dir/$input.odb
file mkdir $output_dir

# Unrouted nets
# Extraction writes no parasitics for a net without wires, so such nets are listed apart.
set unrouted_file [open $output_dir/unrouted_nets.txt w]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $unrouted_file [$net getName]
    incr unrouted
  }
}
close $unrouted_file
puts "extract: $unrouted signal nets without wires"

# The kit's extraction rules are nominal. The slow and fast corners take the capacitance 12%
# above and below, as the final stage does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $output_dir/nominal.spef
set spef_file [open $output_dir/nominal.spef]
set nominal_spef [read $spef_file]
close $spef_file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $nominal_spef "*C_UNIT $scale PF" corner_spef] != 1} {
    utl::error FLW 41 "no capacitance unit of 1 pF in $output_dir/nominal.spef"
  }
  set spef_file [open $output_dir/$corner.spef w]
  puts -nonewline $spef_file $corner_spef
  close $spef_file
}
