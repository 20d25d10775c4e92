# Parasitics of the routed cmc_top for its ECO stage, per corner
source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

read_db $build_dir/5_route.odb

# The kit's extraction rules are nominal. The slow and fast corners take the capacitance 12%
# above and below, as the final stage does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
file mkdir $build_dir/eco
write_spef $build_dir/eco/nominal.spef
set spef_file [open $build_dir/eco/nominal.spef]
set nominal_spef [read $spef_file]
close $spef_file
foreach {corner scale} {slow 1.12 fast 0.88} {
  regsub {\*C_UNIT 1 PF} $nominal_spef "*C_UNIT $scale PF" corner_spef
  set spef_file [open $build_dir/eco/$corner.spef w]
  puts -nonewline $spef_file $corner_spef
  close $spef_file
}
