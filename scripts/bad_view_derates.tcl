# The input derate cross-check of flow/view_derates.tcl on hand-edited copies of cmc_top's model
set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/signoff_libs.tcl
source $flow/view_derates.tcl
set_thread_count $thread_count

# Session as in the liberty view of flow/top_views.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
read_liberty [set ${corner}_cell_lib]
read_liberty $::env(PARTITION_DIR)/cmc_corr_$corner.lib
read_db $::env(ODB)
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
set ::writing_views 1
read_spef $view_dir/cmc_top_$corner.spef
read_constraints
read_spef $view_dir/cmc_top_$corner.spef

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set derated [input_check_margins]
set model $out_dir/cmc_top_$corner.model
write_timing_model -library_name cmc_top_$corner -cell_name cmc_top $model
unset_timing_derate
set plain [input_check_margins]

# The good model must pass before the edits mean anything
derate_input_checks $model $out_dir/cmc_top_$corner.lib $derated $plain

# First and last line of the timing() group of pin to related with timing_type type
proc timing_group {lines pin related type} {
  set inside 0
  set first -1
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set inside [expr {$name eq $pin}]
    } elseif {$inside && [regexp {^(\s*)timing\(\) \{} $line -> indent]} {
      set first $index
      set found {}
    } elseif {$first >= 0 && [regexp {related_pin : "([^"]+)"} $line -> name]} {
      lappend found $name
    } elseif {$first >= 0 && [regexp {timing_type : (\w+);} $line -> name]} {
      lappend found $name
    } elseif {$first >= 0 && $line eq "$indent\}"} {
      if {$found eq [list $related $type]} {
        return [list $first $index]
      }
      set first -1
    }
    incr index
  }
  error "no $type timing group of $pin to $related in the model"
}

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set edits {}

# A setup value 1.2 ns off the paths
lassign [timing_group $lines scan_en clk setup_rising] first last
set edited $lines
for {set index $first} {$index <= $last} {incr index} {
  if {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} [lindex $lines $index] -> head value tail]} {
    lset edited $index [format "%s%.5f%s" $head [expr {$value + 1.2}] $tail]
    break
  }
}
lappend edits value_off $edited

# An arc moved to a clock that none of the input's paths reach
lassign [timing_group $lines rst_n clk setup_rising] first last
set edited $lines
for {set index $first} {$index <= $last} {incr index} {
  if {[string match {*related_pin : "clk";*} [lindex $lines $index]]} {
    lset edited $index [string map {"\"clk\"" "\"ring_clk\""} [lindex $lines $index]]
  }
}
lappend edits other_clock $edited

# An arc dropped that the paths give
lassign [timing_group $lines scan_en ring_clk hold_rising] first last
lappend edits arc_dropped [lreplace $lines $first $last]

set passed 0
foreach {name edited} $edits {
  set copy $out_dir/${name}_$corner.model
  set file [open $copy w]
  puts -nonewline $file [join $edited "\n"]
  close $file
  if {[catch {derate_input_checks $copy $out_dir/${name}_$corner.lib $derated $plain} message]} {
    puts "bad model $name: stopped ($message)"
  } else {
    puts "bad model $name: passed"
    incr passed
  }
}
if {$passed > 0} {
  utl::error FLW 54 "$passed hand-edited models passed the input derate cross-check"
}
