# Scan chains by location, after global placement

set db [ord::get_db]
set block [ord::get_db_block]

# Clock port of a clock pin, through buffers, inverters and clock gates. An odd number of
# inverters gives PORT/inverted, which has no chain, so such flops stop the script.
proc scan_clock_root {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                return ""
            }
            set root [[lindex $ports 0] getName]
            return [expr {$inverted ? "$root/inverted" : $root}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(s?lgcp)_} $master]} {
            set iterm [[$driver getInst] findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
            set inverted [expr {$inverted ^ ($kind eq "sg13g2_inv_")}]
            set iterm [[$driver getInst] findITerm A]
        } else {
            return ""
        }
    }
}

# Net on an output pin, made if the pin has none
proc scan_output_net {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

# Moves a pin or port off its old net, and removes the tie cell that drove it if nothing else uses it
proc scan_reconnect {term net} {
    set old [$term getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $term disconnect
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]
            && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Visiting order of points from start to end: nearest neighbour from the start, then 2-opt moves
# that keep the first and last links as they are. Returns the points' indices.
proc scan_path {points start end} {
    if {[llength $points] < 3} {
        return [lsearch -all $points *]
    }
    set left [lsearch -all $points *]
    set first [lindex [lsort -real -index 1 [lmap k $left {list $k [scan_distance [lindex $points $k] $start]}]] 0 0]
    set left [lsearch -all -inline -not -exact $left $first]
    set last [lindex [lsort -real -index 1 [lmap k $left {list $k [scan_distance [lindex $points $k] $end]}]] 0 0]
    set left [lsearch -all -inline -not -exact $left $last]

    set order [list $first]
    set here [lindex $points $first]
    while {[llength $left] > 0} {
        set best 0
        set nearest inf
        set position 0
        foreach k $left {
            set distance [scan_distance [lindex $points $k] $here]
            if {$distance < $nearest} {
                set nearest $distance
                set best $position
            }
            incr position
        }
        lappend order [lindex $left $best]
        set here [lindex $points [lindex $left $best]]
        set left [lreplace $left $best $best]
    }
    lappend order $last

    set xs [lmap k $order {lindex $points $k 0}]
    set ys [lmap k $order {lindex $points $k 1}]
    set size [llength $order]
    for {set pass 0} {$pass < 200} {incr pass} {
        set improved 0
        for {set i 0} {$i < $size - 3} {incr i} {
            set ax [lindex $xs $i]
            set ay [lindex $ys $i]
            set bx [lindex $xs $i+1]
            set by [lindex $ys $i+1]
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j < $size - 1} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs $j+1]
                set dy [lindex $ys $j+1]
                if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
                    < $ab + abs($cx - $dx) + abs($cy - $dy)} {
                    set from [expr {$i + 1}]
                    set xs [lreplace $xs $from $j {*}[lreverse [lrange $xs $from $j]]]
                    set ys [lreplace $ys $from $j {*}[lreverse [lrange $ys $from $j]]]
                    set order [lreplace $order $from $j {*}[lreverse [lrange $order $from $j]]]
                    set bx [lindex $xs $i+1]
                    set by [lindex $ys $i+1]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

# Chains per clock port, numbered in this order; the top gives {clk 8 ring_clk 1}
set scan_inputs [lsearch -all -inline -regexp [lmap port [$block getBTerms] {$port getName}] {^scan_in\[}]
if {![info exists ::scan_clock_chains]} {
    set ::scan_clock_chains [list clk [llength $scan_inputs]]
}
set first_chain 0
foreach {clock count} $::scan_clock_chains {
    set chain_range($clock) [list $first_chain $count]
    set flops($clock) {}
    incr first_chain $count
}
if {$first_chain != [llength $scan_inputs]} {
    utl::error FLW 40 "scan_clock_chains gives $first_chain chains for [llength $scan_inputs] scan_in ports"
}

# Scan flops by clock
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
        utl::error FLW 41 "scan flop [$inst getName] runs on clock '$clock', which has no chain"
    }
    lappend flops($clock) $inst
    set domain([$inst getName]) $clock
}

# Flops whose Q feeds only the D of the next flop stay next to it in the chain, so that a
# synchroniser's first stage never drives anything but its second.
foreach clock [array names flops] {
    foreach inst $flops($clock) {
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [[[$inst findITerm Q] getNet] getBTerms]] > 0} {
            continue
        }
        set load [lindex $loads 0]
        set next [[$load getInst] getName]
        # Stages in two different fences are pipeline stages set apart on purpose, such as the
        # top's bus stages at the spine's two ends, and no synchroniser. Kept together, each pair
        # would add a link back across the die.
        set groups [list [$inst getGroup] [[$load getInst] getGroup]]
        if {[info exists ::scan_order] && $::scan_order eq "nearest" && "NULL" ni $groups
            && [[lindex $groups 0] getName] ne [[lindex $groups 1] getName]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)]
            && $domain($next) eq $clock && ![info exists previous($next)]} {
            set following([$inst getName]) [$load getInst]
            set previous($next) 1
        }
    }
}

# Serpentine order through bands four rows high
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_bottom [[$block getCoreArea] yMin]
foreach clock [array names flops] {
    set units {}
    set heads {}
    foreach inst $flops($clock) {
        if {![info exists previous([$inst getName])]} {
            lappend heads $inst
        }
    }
    foreach inst [concat $heads $flops($clock)] {
        set unit {}
        while {![info exists visited([$inst getName])]} {
            set visited([$inst getName]) 1
            lappend unit $inst
            if {![info exists following([$inst getName])]} {
                break
            }
            set inst $following([$inst getName])
        }
        # A shift register longer than four flops is cut into pairs, so that the chains can be
        # balanced; the head and its successor stay together, as a synchroniser's stages must.
        set pieces [list $unit]
        if {[llength $unit] > 4} {
            set pieces {}
            for {set i 0} {$i < [llength $unit]} {incr i 2} {
                lappend pieces [lrange $unit $i [expr {$i + 1}]]
            }
        }
        foreach piece $pieces {
            if {[llength $piece] > 0} {
                lassign [[lindex $piece 0] getLocation] x y
                set band [expr {($y - $core_bottom) / $band_height}]
                lappend units [list $band [expr {$band % 2 ? -$x : $x}] $piece]
            }
        }
    }
    set ordered($clock) [lsort -integer -index 0 [lsort -integer -index 1 $units]]
}

# Balanced lengths, cut between units
foreach clock [array names flops] {
    lassign $chain_range($clock) first count
    set total [llength $flops($clock)]
    set taken 0
    set chain $first
    set chain_units($chain) {}
    foreach unit $ordered($clock) {
        set size [llength [lindex $unit 2]]
        if {$taken + $size / 2.0 > $total * ($chain - $first + 1) / double($count) && $chain < $first + $count - 1} {
            incr chain
            set chain_units($chain) {}
        }
        lappend chain_units($chain) [lindex $unit 2]
        incr taken $size
    }
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        if {![info exists chain_units($chain)] || [llength $chain_units($chain)] == 0} {
            utl::error FLW 42 "clock $clock has too few scan flops for $count chains"
        }
    }
}

# Hardened blocks with chains of their own, appended on their clock's chains
set block_chains {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm {scan_in[0]}] eq "NULL"} {
        continue
    }
    set clock ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [info exists flops([scan_clock_root $iterm])]} {
            set clock [scan_clock_root $iterm]
            set clock_pin($inst) $iterm
        }
    }
    if {$clock eq ""} {
        utl::error FLW 43 "block [$inst getName] has scan ports but no clock with chains"
    }
    lassign $chain_range($clock) first count
    for {set j 0} {[$inst findITerm "scan_in\[$j\]"] ne "NULL"} {incr j} {
        lappend appended([expr {$first + $j % $count}]) [list $inst $j]
    }
}

# Stitch each chain from scan_in to scan_out
set lockups 0
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set input_location [lrange [$input_port getFirstPinLocation] 1 2]
    set output_location [lrange [$output_port getFirstPinLocation] 1 2]

    set pending [expr {[info exists appended($chain)] ? $appended($chain) : {}}]
    set block_order {}
    if {[info exists ::scan_order] && $::scan_order eq "nearest"} {
        # Flops in placement order from scan_in to the first block's scan_in, or to scan_out
        # without blocks. The link into the first block passes a lockup latch with half a period,
        # so that block is the one whose scan_in lies nearest the chain's flops. The blocks after
        # it follow by nearest scan_in.
        set points {}
        foreach unit $chain_units($chain) {
            set x 0
            set y 0
            foreach inst $unit {
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + double($inst_x) / [llength $unit]}]
                set y [expr {$y + double($inst_y) / [llength $unit]}]
            }
            lappend points [list $x $y]
        }
        set end $output_location
        if {[llength $pending] > 0} {
            set nearest inf
            foreach pair $pending {
                lassign $pair inst j
                set pin [lrange [[$inst findITerm "scan_in\[$j\]"] getAvgXY] 1 2]
                foreach point $points {
                    if {[scan_distance $point $pin] < $nearest} {
                        set nearest [scan_distance $point $pin]
                        set first_block $pair
                        set end $pin
                    }
                }
            }
            set block_order [list $first_block]
            lassign $first_block inst j
            set here [lrange [[$inst findITerm "scan_out\[$j\]"] getAvgXY] 1 2]
            set rest [lsearch -all -inline -not -exact $pending $first_block]
            while {[llength $rest] > 0} {
                set nearest inf
                for {set k 0} {$k < [llength $rest]} {incr k} {
                    lassign [lindex $rest $k] other other_j
                    set there [lrange [[$other findITerm "scan_in\[$other_j\]"] getAvgXY] 1 2]
                    if {[scan_distance $here $there] < $nearest} {
                        set nearest [scan_distance $here $there]
                        set next $k
                    }
                }
                lappend block_order [lindex $rest $next]
                lassign [lindex $rest $next] other other_j
                set here [lrange [[$other findITerm "scan_out\[$other_j\]"] getAvgXY] 1 2]
                set rest [lreplace $rest $next $next]
            }
        }
        set best_order [scan_path $points $input_location $end]
        set segment [concat {*}[lmap k $best_order {lindex $chain_units($chain) $k}]]
    } else {
        # Flop segment turned so that it starts near scan_in and, without blocks, ends near scan_out
        set segment [concat {*}$chain_units($chain)]
        set start [[lindex $segment 0] getLocation]
        set end [[lindex $segment end] getLocation]
        set forward [scan_distance $input_location $start]
        set backward [scan_distance $input_location $end]
        if {![info exists appended($chain)]} {
            set forward [expr {$forward + [scan_distance $end $output_location]}]
            set backward [expr {$backward + [scan_distance $start $output_location]}]
        }
        if {$backward < $forward} {
            set segment [concat {*}[lreverse $chain_units($chain)]]
        }
    }

    # Blocks in the order found above, or else by nearest scan_in from the end of the segment
    set elements [lmap inst $segment {list flop $inst}]
    foreach pair $block_order {
        lassign $pair inst j
        lappend elements [list block $inst $j]
    }
    if {[llength $block_order] > 0} {
        set pending {}
    }
    set here [[lindex $segment end] getLocation]
    while {[llength $pending] > 0} {
        set best 0
        for {set k 0} {$k < [llength $pending]} {incr k} {
            lassign [lindex $pending $k] inst j
            set there [lrange [[$inst findITerm "scan_in\[$j\]"] getAvgXY] 1 2]
            if {$k == 0 || [scan_distance $here $there] < $nearest} {
                set nearest [scan_distance $here $there]
                set best $k
            }
        }
        lassign [lindex $pending $best] inst j
        lappend elements [list block $inst $j]
        set here [lrange [[$inst findITerm "scan_out\[$j\]"] getAvgXY] 1 2]
        set pending [lreplace $pending $best $best]
    }

    # Links, with a lockup latch wherever the chain moves to another clock tree
    if {[$input_port getNet] eq "NULL"} {
        $input_port connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set source [$input_port getNet]
    set source_tree ""
    foreach element $elements {
        lassign $element kind inst j
        if {$kind eq "flop"} {
            set tree top
            set data_in [$inst findITerm SCD]
        } else {
            set tree [$inst getName]
            set data_in [$inst findITerm "scan_in\[$j\]"]
        }
        if {$source_tree ne "" && $source_tree ne $tree} {
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$lockups"]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${lockups}_tie"]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}$source_location
                $cell setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $source_clock
            [$tie findITerm L_HI] connect [odb::dbNet_create $block "scan_lockup_${lockups}_high"]
            [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
            set source [scan_output_net [$latch findITerm Q] "scan_lockup_${lockups}_q"]
            incr lockups
        }
        scan_reconnect $data_in $source
        if {$kind eq "flop"} {
            set source [scan_output_net [$inst findITerm Q] "[$inst getName]__q"]
            set source_clock [[$inst findITerm CLK] getNet]
            set source_location [$inst getLocation]
        } else {
            set data_out [$inst findITerm "scan_out\[$j\]"]
            set source [scan_output_net $data_out "scan_[$inst getName]_out_$j"]
            set source_clock [$clock_pin($inst) getNet]
            set source_location [lmap value [lrange [$data_out getAvgXY] 1 2] {expr {int($value)}}]
        }
        set source_tree $tree
    }

    # scan_out, through any port buffer, off its tie and onto the chain's end
    set target $output_port
    while {[set driver [[$target getNet] getFirstOutput]] ne "NULL"
           && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set target [[$driver getInst] findITerm A]
    }
    scan_reconnect $target $source

    # Longest link from scan_in or a flop to the next element, pin to pin
    set longest 0
    set longest_name ""
    set here $input_location
    set here_name [$input_port getName]
    set from_block 0
    foreach element $elements {
        lassign $element kind inst j
        if {$kind eq "flop"} {
            set there [lrange [[$inst findITerm SCD] getAvgXY] 1 2]
            set there_name [$inst getName]
            set next [lrange [[$inst findITerm Q] getAvgXY] 1 2]
        } else {
            set there [lrange [[$inst findITerm "scan_in\[$j\]"] getAvgXY] 1 2]
            set there_name "[$inst getName]/scan_in\[$j\]"
            set next [lrange [[$inst findITerm "scan_out\[$j\]"] getAvgXY] 1 2]
        }
        if {!$from_block && [scan_distance $here $there] > $longest} {
            set longest [scan_distance $here $there]
            set longest_name "$here_name to $there_name"
        }
        set from_block [expr {$kind ne "flop"}]
        set here $next
        set here_name [expr {$kind eq "flop" ? [$inst getName] : "[$inst getName]/scan_out\[$j\]"}]
    }
    if {!$from_block && [scan_distance $here $output_location] > $longest} {
        set longest [scan_distance $here $output_location]
        set longest_name "$here_name to [$output_port getName]"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan chain %d: %d flops, %d block chains, longest link %.0f um (%s)" $chain [llength $segment] \
        [expr {[llength $elements] - [llength $segment]}] [expr {double($longest) / $dbu}] $longest_name]
}
puts "scan stitch: [llength $scan_inputs] chains, $lockups lockup latches"
