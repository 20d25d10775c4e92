# Input setup and hold values of a timing model, with the derates that write_timing_model drops

# Setup and hold values of every input, keyed like the model's arcs by input, check, input
# edge, clock port and clock edge. Each is the worst over the endpoints of the data from the pin
# to the register, less the clock from the clock port to the register, plus the register's check.
# We launch each input alone from the default arrival clock, as write_timing_model does once it
# has set the port delays aside. Launched from the SDC's input delay, the paths would meet
# exceptions written against the launching clock, which the model never meets (at the top,
# scan_en to the ring_clk registers is a set_max_delay path there and has no hold check).
proc input_check_margins {} {
  set launch [sta::default_arrival_clock]
  set margins [dict create]
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    foreach edge {rise fall} {
      # An input delay with a reference pin cannot be unset, so the launch goes beside the
      # SDC's own and is unset by its clock
      set_input_delay -$edge -add_delay -clock $launch 0 $port
      foreach end [find_timing_paths -path_delay min_max -from $launch -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        # The model has no output delays, so a path to an output is an arc and no check there
        if {[$end target_clk] eq "NULL" || [$end is_output_delay]} {
          continue
        }
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        switch [[$end target_clk_edge] transition] {
          ^ { set clock_edge rising }
          v { set clock_edge falling }
          default { utl::error FLW 53 "$port_name: unknown clock edge at [get_full_name [$end pin]]" }
        }

        set start [lindex [get_property $end points] 0]
        set data [expr {[$end data_arrival_time] * 1e9 - [get_property $start arrival]}]
        set clock [expr {[$end target_clk_delay] * 1e9}]
        set margin [expr {($check eq "setup" ? $data - $clock : $clock - $data) + [$end margin] * 1e9}]

        foreach source [[$end target_clk] sources] {
          if {![$source is_top_level_port]} {
            continue
          }
          set key [list $port_name $check $edge [get_full_name $source] $clock_edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
      unset_input_delay -$edge -clock $launch $port
    }
  }
  return $margins
}

# Copies the written model with each scalar setup and hold value moved by what the derates add
proc derate_input_checks {model_file lib_file derated plain} {
  set file [open $model_file]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set related ""
  set check ""
  set clock_edge ""
  set edge ""
  set matched [dict create]
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
      set related ""
      set check ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check clock_edge]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head value tail]} {
      set key [list $pin $check $edge $related $clock_edge]
      set arc "$pin $check $edge to $related ${clock_edge}"
      if {![dict exists $plain $key] || ![dict exists $derated $key]} {
        utl::error FLW 50 "$model_file: no $check path from $pin ($edge) to $related ${clock_edge} for its value $value"
      }
      # A model value that the plain paths do not repeat would take the shift to another arc
      if {abs($value - [dict get $plain $key]) > 0.001} {
        utl::error FLW 51 [format "%s: %s is %.5f ns, and the plain paths give %.5f ns" \
          $model_file $arc $value [dict get $plain $key]]
      }
      set value [expr {$value + [dict get $derated $key] - [dict get $plain $key]}]
      set line [format "%s%.5f%s" $head $value $tail]
      dict set matched $key 1
    }
    lappend output $line
  }

  # Every check the paths give must have moved a value, or the model dropped it or it went unread
  foreach key [dict keys $plain] {
    if {![dict exists $matched $key]} {
      lassign $key pin check edge related clock_edge
      utl::error FLW 52 "$model_file: the paths give $pin $check $edge to $related $clock_edge, which no value of the model has"
    }
  }

  set file [open $lib_file w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "views: [dict size $matched] setup and hold values of the inputs derated"
}
