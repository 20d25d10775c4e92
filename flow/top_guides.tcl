# Guide coverage of nets routed again in an ECO

# A pin far from every guide of its net, or a net with pins and no guide, leaves the detailed
# router to find its own way. On the first top ECO it went straight through a partition on
# Metal1, and those shorts never cleared. A pin up to two gcells away is normal after an
# incremental route (51 pins on the second run, at most 8 um off), and the router patches it.
proc check_guides {nets} {
  set gcell_xs [[[ord::get_db_block] getGCellGrid] getGridX]
  set reach [expr {2 * ([lindex $gcell_xs 1] - [lindex $gcell_xs 0])}]
  set gaps {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set covered 0
      foreach box $boxes {
        if {[$pin xMax] + $reach >= [$box xMin] && [$pin xMin] - $reach <= [$box xMax]
            && [$pin yMax] + $reach >= [$box yMin] && [$pin yMin] - $reach <= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend gaps "[$net getName] ([[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
      }
    }
  }
  if {[llength $gaps] > 0} {
    utl::error FLW 81 "[llength $gaps] pins lie more than two gcells from their nets' guides, for example [lrange $gaps 0 4]"
  }
  puts "guides: every pin of [llength $nets] nets within two gcells of its guides"
}

# Detoured guides of nets routed again in an ECO
# Routed as one batch, the changed nets crowd each other where the repair worked hardest, and
# the router takes some of them far round: on top run D, 97 nets in the solver's multiplier had
# guides spanning 15.7 mm more than their pins, and a two-pin net of 8 fF came out at 78 fF.
# Each net whose guides span over 1.3 times its pins' span plus 30 um is made again and routed
# on its own pass, in which the rest of the batch no longer competes; on the same database that
# pass left 15 of the 97 detoured, with 1.0 mm of excess span.
proc guide_spans {net} {
  set xs {}
  set ys {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set pin_xs {}
  set pin_ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
  if {[llength $xs] == 0 || [llength $pin_xs] < 2} {
    return {0 0}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span {{values} {expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}}}
  return [list [expr {double([apply $span $xs] + [apply $span $ys]) / $dbu}] \
            [expr {double([apply $span $pin_xs] + [apply $span $pin_ys]) / $dbu}]]
}

proc detoured_nets {names} {
  set block [ord::get_db_block]
  set detoured {}
  set excess 0.0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [guide_spans $net] guide_span pin_span
    if {$guide_span > 1.3 * $pin_span + 30} {
      lappend detoured $name
      set excess [expr {$excess + $guide_span - $pin_span}]
    }
  }
  return [list $detoured $excess]
}

proc reroute_detours {names} {
  set block [ord::get_db_block]
  lassign [detoured_nets $names] detoured excess
  puts [format "guides: %d of %d nets detoured, %.0f um of excess span" [llength $detoured] [llength $names] $excess]
  if {[llength $detoured] == 0} {
    return
  }
  global_route -start_incremental
  foreach name $detoured {
    make_net_again [$block findNet $name]
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
  lassign [detoured_nets $detoured] still excess
  puts [format "guides: %d nets detoured after their own pass, %.0f um of excess span" [llength $still] $excess]
}

# Clock trunks routed anew on the global router's guides
# route_trunks_anew clips the trunks' Metal1 to Metal3 guides to their pins, as the partition's
# main route does. The top's main route keeps whole guides, and clipped in its first ECO round
# the guides of the nets into the partitions' clk pins and of the mixed register nets no longer
# reached their pins (DRT-0218, release 1.1 rebuild). The top's trunks keep their guides.
proc route_top_trunks_anew {} {
  set kept [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set kept [$net getName] [list $net $guides]
  }
  route_trunks_anew
  dict for {name item} $kept {
    lassign $item net guides
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
      set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $made setIsConnectedToTerm $to_term
    }
  }
  puts "route: [dict size $kept] top trunk nets keep the global router's guides"
}
