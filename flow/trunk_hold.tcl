# Clock trunks kept on Metal4 and Metal5 on a routed database, for both levels
#
# The trunk rule lets a clock trunk leave Metal4 and Metal5 only within 2 um of a pin. The main
# route and the ECO reroutes give about a fifth of the trunks a Metal2 or Metal3 jog from a pin
# to their track, because the detailed router treats the trunks' guides as soft. This stage
# replaces the trunks' wires on the finished database in steps, one session each, chosen by
# TRUNKS_STEP:
#
#   route   The trunks lose their wires and are routed again with planar wire on Metal4 and
#           Metal5 only, so that every pin is reached by a via stack on the pin. With
#           TRUNKS_MARKERS only the trunks named in that report are routed again, and the
#           other trunks are held meanwhile; TRUNKS_LAYERS widens the range for the last
#           resort. Other nets keep their wires, and where a stack lands on one of them the
#           checker marks it.
#   hold    The trunks' shapes are copied onto one special net with no terminal, and the trunks
#           set aside (wire, terminals and guides), so that the router takes them as fixed
#           metal. The other nets named in TRUNKS_MARKERS lose their wires and are routed again
#           on every layer, around the stacks. The trunks then get their own wires back.
#   check   The detailed router's design rule check over the whole block (pin access first
#           only where the database lacks it); the report feeds the next step, and
#           TRUNKS_COUNT gets the number of markers.
#   finish  Fill, supply connections and the antenna check, and the database is written.
#
# TRUNKS_INPUT and TRUNKS_OUTPUT are database names in the build folder; TRUNKS_REPORT is the
# router's or the checker's report.

source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

set step $::env(TRUNKS_STEP)
read_db $build_dir/$::env(TRUNKS_INPUT).odb
set block [ord::get_db_block]
set start [clock seconds]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Trunk nets: the clock nets that carry the trunk rule's non-default rule
proc is_trunk {net} {
  return [expr {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Nets named in a router or checker report
# The names keep their backslashes, which findNet needs, so they are taken with a regular
# expression rather than read as a Tcl list (that would drop the escapes).
proc marker_nets {report} {
  set block [ord::get_db_block]
  set report_file [open $report]
  set text [read $report_file]
  close $report_file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 70 "net $name of $report is not in the database"
    }
    dict set nets $name $net
  }
  if {[regexp -all {violation type} $text] > 0 && [dict size $nets] == 0} {
    utl::error FLW 71 "no net read from the markers of $report"
  }
  return [dict values $nets]
}

# Every metal rectangle and via of a wire, as {rect layer x0 y0 x1 y1} or {tech|block via x y}
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind block
        }
        lappend shapes [list $kind $via [$point x] [$point y]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $itr -delete
  $path -delete
  $path_shape -delete
  return $shapes
}

# Patch rectangles of the given nets, as {layer x0 y0 x1 y1} by net name
# The router adds patches to a wire (RECT in the DEF) that the wire's paths do not give, and
# this OpenROAD's bindings offer the decoder's rectangle only through output arguments, so the
# patches are read from a DEF of the block. A held copy without them let the router place
# another trunk 0.07 um from one (run ZK, sign-off's routing and drc).
proc patch_rects {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [$net getName] {}
  }
  set def_file $::build_dir/trunks_patches.def
  write_def $def_file
  set def [open $def_file]
  set in_nets 0
  set name ""
  set patches [dict create]
  set count 0
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line match net_name]} {
      set name [expr {[dict exists $wanted $net_name] ? $net_name : ""}]
      continue
    }
    if {$name eq "" || [string first "RECT" $line] < 0} {
      continue
    }
    if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}           $line match layer_name x y dx0 dy0 dx1 dy1]} {
      close $def
      utl::error FLW 76 "unparsed patch of $name in $def_file: $line"
    }
    set layer [$tech findLayer $layer_name]
    dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    incr count
  }
  close $def
  file delete $def_file
  puts "trunks: $count patch rectangles of [dict size $patches] held trunks read from the DEF"
  return $patches
}

# Trunks set aside as fixed metal
# A special net that keeps its terminals leaves the router without pin access for them, and a
# later session then stops (DRT-1011), so the shapes go onto a net of their own. A port stays on
# its trunk, since the router's port handling fails on a port without a net.
proc hold_trunks {nets} {
  set block [ord::get_db_block]
  set patches [patch_rects $nets]
  set hold [odb::dbNet_create $block TRUNKS_HELD]
  $hold setSpecial
  $hold setSigType CLOCK
  set swire [odb::dbSWire_create $hold ROUTED]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 72 "clock trunk [$net getName] has no wire to hold"
    }
    foreach rect [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}] {
      lassign $rect layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
    }
    $wire detach
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend held [list $net $wire $guides $iterms]
  }
  return [list $hold $held]
}

proc release_trunks {hold_held} {
  lassign $hold_held hold held
  odb::dbNet_destroy $hold
  foreach item $held {
    lassign $item net wire guides iterms
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
    foreach item $guides {
      lassign $item layer via_layer box congested to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $to_term
    }
  }
}

switch $step {
  route {
    remove_fillers
    set count 0
    if {[info exists ::env(TRUNKS_MARKERS)] && $::env(TRUNKS_MARKERS) ne ""} {
      set nets [marker_nets $build_dir/$::env(TRUNKS_MARKERS)]
    } else {
      set nets [$block getNets]
    }
    foreach net $nets {
      if {[is_trunk $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    # A trunk that the router reads from the database and writes back can lose its patches
    # and leave a lone via pad under the minimum area (27 trunks after trial ZJ's last resort),
    # so the trunks that keep their wires are held while the others are routed
    set kept {}
    foreach net [$block getNets] {
      if {[is_trunk $net] && [$net getWire] ne "NULL"} {
        lappend kept $net
      }
    }
    set held {}
    if {[llength $kept] > 0} {
      set held [hold_trunks $kept]
    }
    # The router builds planar edges on its routing layers only but via edges on every layer,
    # so with Metal4 at the bottom a Metal1 pin is joined by a stack. The trunks keep their
    # clipped Metal1 to Metal3 guides, without which a pin's guide does not reach Metal4.
    # TRUNKS_LAYERS gives the last resort a wider range.
    set layers [expr {[info exists ::env(TRUNKS_LAYERS)] ? $::env(TRUNKS_LAYERS) : "Metal4-Metal5"}]
    puts "trunks: $count clock trunk nets routed again on $layers"
    set_routing_layers -signal $layers
    set route_args [list -output_drc $build_dir/reports/$::env(TRUNKS_OUTPUT)_drc.rpt -verbose 1 -via_access_layer Metal1]
    if {[info exists ::env(TRUNKS_ITERATIONS)] && $::env(TRUNKS_ITERATIONS) ne ""} {
      lappend route_args -droute_end_iter $::env(TRUNKS_ITERATIONS)
    }
    detailed_route {*}$route_args
    puts "trunks: route on $layers, [llength $kept] trunks held, [drt::detailed_route_num_drvs] violations in the router's count"
    if {[llength $held] > 0} {
      release_trunks $held
    }
  }
  hold {
    remove_fillers
    set others 0
    foreach net [marker_nets $build_dir/$::env(TRUNKS_MARKERS)] {
      if {![is_trunk $net] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr others
      }
    }
    set trunks {}
    foreach net [$block getNets] {
      if {[is_trunk $net]} {
        lappend trunks $net
      }
    }
    set held [hold_trunks $trunks]
    puts "trunks: [llength $trunks] clock trunk nets held, $others other nets routed again around them"
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
    # Iterations 0 to 9: the holds of run ZK ended at 0 within 6, and the top's spun on one
    # violation past 15 minutes without the bound (trial ZJ)
    set route_args [list -output_drc $build_dir/reports/$::env(TRUNKS_OUTPUT)_drc.rpt -verbose 1 -droute_end_iter 9]
    detailed_route {*}$route_args
    puts "trunks: route around the held trunks, [drt::detailed_route_num_drvs] violations in the router's count"
    # Nets routed again can take long Metal4 and Metal5 runs past the stacks and break the
    # antenna rule; diodes are added while the trunks are still held
    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
      incr antenna_rounds
      repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
      detailed_route {*}$route_args
      puts "trunks: antenna round $antenna_rounds, [drt::detailed_route_num_drvs] violations in the router's count"
    }
    release_trunks $held
    # The diodes' placement is checked once the trunks are released, because the held copy's
    # pin stacks lie over the clock cells as special wiring, which the placement check takes
    # for blockages (DPL-0010)
    check_placement -verbose
  }
  check {
    set report $build_dir/reports/$::env(TRUNKS_OUTPUT)_check.rpt
    # The access points of the routed pins are kept in the database; where one is missing the
    # checker stops (DRT-1011), and pin access is then found again first
    if {[catch {drt::check_drc -output_file $report} message]} {
      puts "trunks: check without pin access stopped ($message), pin access first"
      pin_access
      drt::check_drc -output_file $report
    }
    # Every marker counts. Many one-net spacing markers lie inside the merged metal of a wide
    # trunk that jogs by less than its width, but some of those jogs leave a notch that the
    # kit's deck fails (trial ZJ), so none is left out.
    set report_file [open $report]
    set markers [regexp -all {violation type} [read $report_file]]
    close $report_file
    puts "trunks: $markers markers in the design rule check"
    set count_file [open $build_dir/$::env(TRUNKS_COUNT) w]
    puts $count_file $markers
    close $count_file
  }
  finish {
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supply_pins
    set antenna_violations [check_antennas -report_file $build_dir/reports/$::env(TRUNKS_OUTPUT)_antennas.rpt]
    puts "trunks: $antenna_violations antenna violations"
    if {$antenna_violations > 0} {
      utl::error FLW 73 "$antenna_violations antenna violations after the trunk routes"
    }
  }
  default {
    utl::error FLW 74 "unknown TRUNKS_STEP $step"
  }
}

puts "trunks: step $step in [expr {[clock seconds] - $start}] s"
if {$step ne "check"} {
  write_db $build_dir/$::env(TRUNKS_OUTPUT).odb
}
