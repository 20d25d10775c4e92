# Clock measures of cmc_top, shared by the tree, routing and final stages

# Insertion delay inside a partition, early and late, from its view's clock tree path arcs
proc view_insertion {corner} {
  set file [open $::env(CORR_VIEWS)/cmc_corr_$corner.lib]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
    regexp -start $start {values\("([0-9.]+)"\)} $text -> value
    lappend found $value
  }
  return $found
}

# Arrival of clk at the slow corner: top registers, lockup latches, partition pins and the flat
# spread over every register, the partitions' own taken from their pins and the view's range
proc clock_figures {} {
  lassign [view_insertion slow] inside_early inside_late
  lassign [::clock_arrival::measure clk] name pins means
  set registers {}
  set latches {}
  dict for {pin corners} $pins {
    set arrival [expr {[dict get $corners slow] * 1e9}]
    if {[string match scan_lockup_* [get_full_name $pin]]} {
      lappend latches $arrival
    } else {
      lappend registers $arrival
    }
  }
  set registers [lsort -real $registers]
  set low [lindex $registers 0]
  set high [lindex $registers end]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "clock clk: %d top registers, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    [llength $registers] $low $high $mean [expr {$high - $low}]]
  if {[llength $latches] > 0} {
    set latches [lsort -real $latches]
    puts [format "clock clk: %d lockup latches, %.3f to %.3f ns" [llength $latches] [lindex $latches 0] [lindex $latches end]]
  }
  set pin_low inf
  set pin_high -inf
  foreach pin [get_pins u_corr*/clk] {
    set vertex [lindex [$pin vertices] 0]
    set late [expr {[dict get [::clock_arrival::edges $vertex rise max] {clk slow rise}] * 1e9}]
    set early [expr {[dict get [::clock_arrival::edges $vertex rise min] {clk slow rise}] * 1e9}]
    puts [format "clock clk: %s late %.3f ns, early %.3f ns, its registers %.3f to %.3f ns" \
      [get_full_name $pin] $late $early [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
    set low [expr {min($low, $early + $inside_early)}]
    set high [expr {max($high, $late + $inside_late)}]
    set pin_low [expr {min($pin_low, $early)}]
    set pin_high [expr {max($pin_high, $late)}]
  }
  puts [format "clock clk: partition pins %.3f to %.3f ns, flat spread over every register %.3f ns" \
    $pin_low $pin_high [expr {$high - $low}]]
  lassign [::clock_arrival::measure ring_clk] name pins means
  set registers [lsort -real [lmap corners [dict values $pins] {expr {[dict get $corners slow] * 1e9}}]]
  puts [format "clock ring_clk: %d registers, %.3f to %.3f ns" [llength $registers] [lindex $registers 0] [lindex $registers end]]
}
