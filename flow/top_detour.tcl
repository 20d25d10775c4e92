# Detours round the partitions
# repair_design places buffers on the straight line between a driver and its loads, which at the
# top often runs across a partition (34 nets after the tree of top run D, among them far video
# lanes and the scan enable). The router then has to find a way round, which took its global
# route past 500 congestion iterations and left long detoured nets that missed slew by up to
# 4.6 ns. Here each driver-to-load connection whose both L-shaped routes cross a partition gets
# buffers at the corners of a way through the margins, the spine or the channel, so that every
# piece runs in free space, and repair_design then spaces repeaters along the pieces.

namespace eval top_detour {
  variable partitions {}
  variable columns {}
  variable rows {}
  variable channel_penalty 3.0
  variable count 0
}

# Free corridors: the gaps between the partitions and the core's edges, as centre lines
proc top_detour::setup {} {
  variable partitions
  variable columns
  variable rows
  set block [ord::get_db_block]
  set partitions {}
  set x_spans {}
  set y_spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend x_spans [list [$box xMin] [$box xMax]]
      lappend y_spans [list [$box yMin] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set columns [gaps [lsort -unique -integer -index 0 $x_spans] [$core xMin] [$core xMax]]
  set rows [gaps [lsort -unique -integer -index 0 $y_spans] [$core yMin] [$core yMax]]
}

# Centre lines of the gaps between sorted spans, with a flag for an inner gap
proc top_detour::gaps {spans low high} {
  set found {}
  set edge $low
  foreach span $spans {
    lassign $span start end
    if {$start > $edge} {
      lappend found [list [expr {($edge + $start) / 2}] [expr {$edge != $low}]]
    }
    set edge [expr {max($edge, $end)}]
  }
  if {$high > $edge} {
    lappend found [list [expr {($edge + $high) / 2}] 0]
  }
  return $found
}

# A straight piece that enters a partition by more than 2 um
proc top_detour::blocked {x0 y0 x1 y1} {
  variable partitions
  set margin 2000
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $partitions {
    lassign $box a b c d
    if {$high_x > $a + $margin && $low_x < $c - $margin && $high_y > $b + $margin && $low_y < $d - $margin} {
      return 1
    }
  }
  return 0
}

# Length of a path of points, with pieces in an inner column counted at a penalty
proc top_detour::cost {points} {
  variable columns
  variable channel_penalty
  set total 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach column $columns {
      lassign $column x inner
      if {$inner && $x0 == $x && $x1 == $x} {
        set length [expr {$length * $channel_penalty}]
      }
    }
    set total [expr {$total + $length}]
  }
  return $total
}

proc top_detour::path_blocked {points} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    if {[blocked {*}$a {*}$b]} {
      return 1
    }
  }
  return 0
}

# Corner points of the cheapest way from p to q, or an empty list if an L-shape is free
proc top_detour::corners {p q} {
  variable columns
  variable rows
  lassign $p px py
  lassign $q qx qy
  if {![path_blocked [list $p [list $qx $py] $q]] || ![path_blocked [list $p [list $px $qy] $q]]} {
    return {}
  }
  set candidates {}
  foreach column $columns {
    set x [lindex $column 0]
    lappend candidates [list [list $x $py] [list $x $qy]]
  }
  foreach row $rows {
    set y [lindex $row 0]
    lappend candidates [list [list $px $y] [list $qx $y]]
  }
  foreach column $columns {
    set x [lindex $column 0]
    foreach row $rows {
      set y [lindex $row 0]
      lappend candidates [list [list $x $py] [list $x $y] [list $qx $y]]
      lappend candidates [list [list $px $y] [list $x $y] [list $x $qy]]
    }
  }
  set best {}
  set best_cost inf
  foreach corners $candidates {
    set points [concat [list $p] $corners [list $q]]
    if {[path_blocked $points]} {
      continue
    }
    set this_cost [cost $points]
    if {$this_cost < $best_cost} {
      set best_cost $this_cost
      set best $corners
    }
  }
  if {$best eq ""} {
    utl::warn FLW 90 "no way round the partitions from ($px, $py) to ($qx, $qy)"
  }
  return $best
}

# Location of a pin. A point on or inside a partition, such as a partition's own pin or a new
# repair buffer not yet legalised, moves 3 um off the nearest edge, where it will end up.
proc top_detour::pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [outside [expr {int($x)}] [expr {int($y)}]]
}

proc top_detour::outside {x y} {
  variable partitions
  set offset 3000
  foreach box $partitions {
    lassign $box a b c d
    if {$x < $a || $x > $c || $y < $b || $y > $d} {
      continue
    }
    set distances [list [expr {$x - $a}] [expr {$c - $x}] [expr {$y - $b}] [expr {$d - $y}]]
    switch [lindex [lsort -integer -indices $distances] 0] {
      0 { set x [expr {$a - $offset}] }
      1 { set x [expr {$c + $offset}] }
      2 { set y [expr {$b - $offset}] }
      3 { set y [expr {$d + $offset}] }
    }
  }
  return [list $x $y]
}

proc top_detour::driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
      return [outside $x $y]
    }
  }
  return {}
}

# A buffer at the last corner before the loads. The piece from the driver to it is judged again
# in the next round, so a way that needs two corners gets its second one then.
proc top_detour::insert {net corners pins} {
  variable count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lindex $corners end] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name detour_$count -net_name detour_${count}_net
  incr count
}

# Every signal net, but clock nets and nets with a non-default rule. Before the tree is built a
# clock net is still of type SIGNAL in the database, so the timer's clock network is left out too.
proc top_detour::run {} {
  variable count
  setup
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"
        && ![dict exists $clock_nets [$net getName]]} {
      lappend nets $net
    }
  }
  set detoured 0
  foreach net $nets {
    set driver [driver_point $net]
    if {$driver eq ""} {
      continue
    }
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set corners [corners $driver [pin_point $iterm]]
      if {$corners ne ""} {
        dict lappend groups $corners [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    dict for {corners pins} $groups {
      insert $net $corners $pins
    }
    if {[dict size $groups] > 0} {
      incr detoured
    }
  }
  return $detoured
}

# Rounds until no connection crosses a partition. Every cell must be legal first, since repair
# leaves new buffers on the straight line, inside the partitions. Timing repair can take a corner
# buffer out again, so the flow calls this after every repair step.
proc top_detour::run_all {} {
  variable count
  set start $count
  set nets 0
  for {set round 1} {$round <= 4} {incr round} {
    set detoured [run]
    if {$round == 1} {
      set nets $detoured
    }
    if {$detoured == 0} {
      puts "detour: $nets nets taken round the partitions with [expr {$count - $start}] buffers in [expr {$round - 1}] rounds"
      return
    }
  }
  utl::error FLW 91 "connections still cross a partition after four rounds of detours"
}
