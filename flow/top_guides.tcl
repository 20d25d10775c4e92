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
