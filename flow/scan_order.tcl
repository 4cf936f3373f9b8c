proc scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

proc pass_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port and gating of a flop
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
            set gated 1
            set upstream [$cell findITerm CLK]
        } elseif {[pass_cell $cell]} {
            set upstream [single_input $cell]
        } else {
            break
        }
        if {$upstream eq ""} {
            break
        }
        set net [$upstream getNet]
    }
    return [list "" $gated]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flop behind a data pin
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[scan_flop $cell]} {
            return [expr {[[$driver getMTerm] getName] eq "QN" ? $cell : ""}]
        }
        if {![pass_cell $cell] || [set upstream [single_input $cell]] eq ""} {
            return ""
        }
        set net [$upstream getNet]
    }
    return ""
}

# chain as stitched
# each SI must sit on the QN net of the flop before it, as scan_stitch.py leaves it, since the new order
# only moves SI pins between those nets; the chain runs through a port buffer at either end
proc read_scan_chain {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan order: scan_in\[$index\] is missing or unconnected"
    }
    set net [$port getNet]
    set flops {}
    set tail ""
    set head ""
    set limit [llength [$block getInsts]]
    while {$tail eq "" && [llength $flops] < $limit} {
        set scan_inputs {}
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[scan_flop $cell]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend scan_inputs $iterm
                }
            } elseif {[pass_cell $cell] && [single_input $cell] ne ""} {
                lappend buffers $iterm
            }
        }
        if {[llength $scan_inputs] == 1} {
            if {$head eq ""} {
                set head $net
            }
            set flop [[lindex $scan_inputs 0] getInst]
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "scan order: [$flop getName] has no QN net"
            }
            continue
        }
        if {[llength $scan_inputs] > 1} {
            error "scan order: chain $index forks on [$net getName]"
        }
        # port buffers
        set next ""
        foreach iterm $buffers {
            set output [[single_output [$iterm getInst]] getNet]
            foreach bterm [$output getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    set tail $iterm
                }
            }
            if {$head eq "" && [llength $buffers] == 1} {
                set next $output
            }
        }
        if {$tail eq ""} {
            if {$next eq ""} {
                error "scan order: chain $index stops at [$net getName] after [llength $flops] flops"
            }
            set net $next
        }
    }
    if {$tail eq "" || $head eq ""} {
        error "scan order: chain $index does not reach scan_out\[$index\]"
    }
    list $head $flops $tail
}

proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [port_point $bterm] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# chain figures in dbu
proc chain_figures {block index flops} {
    set crossings 0
    set wire 0
    set length 0
    set point [port_point [$block findBTerm "scan_in\[$index\]"]]
    set previous ""
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        set wire [expr {$wire + [distance $point [pin_point $scan_input]]}]
        set length [expr {$length + [net_length [$scan_input getNet]]}]
        set point [pin_point [$flop findITerm QN]]
        set clock [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $clock ne $previous} {
            incr crossings
        }
        set previous $clock
    }
    set wire [expr {$wire + [distance $point [port_point [$block findBTerm "scan_out\[$index\]"]]]}]
    list $crossings $wire $length
}

# units that move whole
# a flop whose QN feeds the D of the next flop stays straight ahead of it, which keeps each synchronizer's
# first stage ahead of its second stage, as scan_stitch.py placed it
proc chain_units {flops} {
    set units {}
    set count [llength $flops]
    for {set place 0} {$place < $count} {incr place} {
        set flop [lindex $flops $place]
        set members [list $flop]
        while {$place + 1 < $count} {
            set next [lindex $flops [expr {$place + 1}]]
            set data [$next findITerm D]
            if {$data eq "NULL" || [data_source $data] ne [lindex $members end]} {
                break
            }
            lappend members $next
            incr place
        }
        lappend units $members
    }
    return $units
}

# short open path through points between two fixed ends, by nearest neighbour and then 2-opt
# an empty finish leaves the far end free
proc short_path {points start finish} {
    set left {}
    for {set place 0} {$place < [llength $points]} {incr place} {
        lappend left $place
    }
    set path {}
    set point $start
    while {[llength $left] > 0} {
        set best 0
        set shortest ""
        set place 0
        foreach candidate $left {
            set gap [distance $point [lindex $points $candidate]]
            if {$shortest eq "" || $gap < $shortest} {
                set shortest $gap
                set best $place
            }
            incr place
        }
        set next [lindex $left $best]
        lappend path $next
        set left [lreplace $left $best $best]
        set point [lindex $points $next]
    }

    set count [llength $path]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set first 0} {$first < $count - 1} {incr first} {
            set before [expr {$first == 0 ? $start : [lindex $points [lindex $path [expr {$first - 1}]]]}]
            set head [lindex $points [lindex $path $first]]
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set tail [lindex $points [lindex $path $last]]
                if {$last == $count - 1} {
                    if {$finish eq ""} {
                        set gain [expr {[distance $before $head] - [distance $before $tail]}]
                    } else {
                        set gain [expr {[distance $before $head] + [distance $tail $finish] - [distance $before $tail] - [distance $head $finish]}]
                    }
                } else {
                    set after [lindex $points [lindex $path [expr {$last + 1}]]]
                    set gain [expr {[distance $before $head] + [distance $tail $after] - [distance $before $tail] - [distance $head $after]}]
                }
                if {$gain > 0} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set head [lindex $points [lindex $path $first]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $path
}

# 2-opt over the whole chain, where a step between two clock drivers costs the penalty on top of its length
# a reversed run keeps its inner steps, so a move changes the two steps at its ends and no others
proc improve_chain {units start finish penalty window} {
    set xs {}
    set ys {}
    set drivers {}
    foreach unit $units {
        lassign [pin_point [[lindex $unit 0] findITerm SI]] x y
        lappend xs $x
        lappend ys $y
        lappend drivers [[[lindex $unit 0] findITerm CLK] getNet]
    }
    # the fixed ends as extra points, with no driver at the scan_in end
    lassign $start x y
    set xs [linsert $xs 0 $x]
    set ys [linsert $ys 0 $y]
    set drivers [linsert $drivers 0 ""]
    lassign $finish x y finish_driver
    lappend xs $x
    lappend ys $y
    lappend drivers $finish_driver
    set count [llength $units]
    set path {}
    for {set place 0} {$place <= $count + 1} {incr place} {
        lappend path $place
    }

    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count} {incr first} {
            set a [lindex $path [expr {$first - 1}]]
            set b [lindex $path $first]
            set ax [lindex $xs $a]
            set ay [lindex $ys $a]
            set ad [lindex $drivers $a]
            set bx [lindex $xs $b]
            set by [lindex $ys $b]
            set bd [lindex $drivers $b]
            set ab [expr {abs($ax - $bx) + abs($ay - $by) + ($ad ne "" && $ad ne $bd ? $penalty : 0)}]
            set end [expr {min($count, $first + $window)}]
            for {set last [expr {$first + 1}]} {$last <= $end} {incr last} {
                set c [lindex $path $last]
                set d [lindex $path [expr {$last + 1}]]
                set cx [lindex $xs $c]
                set cy [lindex $ys $c]
                set cd [lindex $drivers $c]
                set dx [lindex $xs $d]
                set dy [lindex $ys $d]
                set dd [lindex $drivers $d]
                set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) + ($cd ne $dd ? $penalty : 0)
                    - abs($ax - $cx) - abs($ay - $cy) - ($ad ne "" && $ad ne $cd ? $penalty : 0)
                    - abs($bx - $dx) - abs($by - $dy) - ($bd ne $dd ? $penalty : 0)}]
                if {$gain > 0} {
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set b [lindex $path $first]
                    set bx [lindex $xs $b]
                    set by [lindex $ys $b]
                    set bd [lindex $drivers $b]
                    set ab [expr {abs($ax - $bx) + abs($ay - $by) + ($ad ne "" && $ad ne $bd ? $penalty : 0)}]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    set order {}
    foreach place [lrange $path 1 end-1] {
        lappend order [lindex $units [expr {$place - 1}]]
    }
    return $order
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc reorder_scan_chains {report penalty_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines [list [format "%-6s%-9s%7s%11s%11s%10s%10s%12s%12s  %s" chain clock length crossings "" wire_um "" si_hpwl_um "" "first / last"]]
    lappend lines [format "%-6s%-9s%7s%11s%11s%10s%10s%12s%12s" "" "" "" before after before after before after]
    set totals {0 0 0 0 0 0}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        lassign [read_scan_chain $block $index] head flops tail
        lassign [chain_figures $block $index $flops] crossings_before wire_before length_before
        set clocks {}
        foreach flop $flops {
            dict set clocks [lindex [clock_source $flop] 0] 1
        }
        if {[dict size $clocks] != 1} {
            error "scan order: chain $index has flops on [dict keys $clocks]"
        }

        # groups by clock driver
        set units [chain_units $flops]
        set last [lindex $units end]
        if {[lindex [clock_source [lindex $last end]] 1]} {
            error "scan order: chain $index ends behind a clock gate on [[lindex $last end] getName]"
        }
        set groups [dict create]
        set points [dict create]
        foreach unit $units {
            set driver [[[lindex $unit 0] findITerm CLK] getNet]
            dict lappend groups $driver $unit
            dict lappend points $driver [pin_point [[lindex $unit 0] findITerm SI]]
        }

        # group order by location
        # the old last unit is on a free clock, as scan_stitch.py chose it, so it stays last and its group with it
        set last_driver [[[lindex $last 0] findITerm CLK] getNet]
        set start [port_point [$block findBTerm "scan_in\[$index\]"]]
        if {[set source [net_driver $head]] ne ""} {
            set start [pin_point $source]
        }
        set drivers {}
        set centres {}
        dict for {driver group_points} $points {
            if {$driver ne $last_driver} {
                lappend drivers $driver
                lappend centres [centre $group_points]
            }
        }
        set driver_order {}
        foreach place [short_path $centres $start [centre [dict get $points $last_driver]]] {
            lappend driver_order [lindex $drivers $place]
        }
        lappend driver_order $last_driver
        lappend centres [centre [dict get $points $last_driver]]

        # units of each group from the end of the one before towards the next
        set order {}
        set point $start
        foreach driver $driver_order next [lrange $driver_order 1 end] {
            set group_units [dict get $groups $driver]
            set group_points [dict get $points $driver]
            if {$driver eq $last_driver} {
                set place [lsearch -exact $group_units $last]
                set group_units [lreplace $group_units $place $place]
                set group_points [lreplace $group_points $place $place]
                set finish [pin_point [[lindex $last 0] findITerm SI]]
            } else {
                set finish [centre [dict get $points $next]]
            }
            foreach place [short_path $group_points $point $finish] {
                lappend order [lindex $group_units $place]
            }
            if {$driver eq $last_driver} {
                lappend order $last
            }
            set point [pin_point [[lindex $order end end] findITerm QN]]
        }
        # whole chain
        set finish [pin_point [[lindex $last 0] findITerm SI]]
        lappend finish [[[lindex $last 0] findITerm CLK] getNet]
        set order [improve_chain [lrange $order 0 end-1] $start $finish [expr {$penalty_um * $dbu}] 300]
        lappend order $last
        set new_flops [concat {*}$order]
        if {[llength $new_flops] != [llength $flops] || [lsort $new_flops] ne [lsort $flops]} {
            error "scan order: chain $index lost or gained flops"
        }

        # stitching
        set previous $head
        foreach flop $new_flops {
            set scan_input [$flop findITerm SI]
            if {[$scan_input getNet] ne $previous} {
                $scan_input disconnect
                $scan_input connect $previous
            }
            set previous [[$flop findITerm QN] getNet]
        }
        if {[$tail getNet] ne $previous} {
            $tail disconnect
            $tail connect $previous
        }

        lassign [chain_figures $block $index $new_flops] crossings_after wire_after length_after
        lappend lines [format "%-6d%-9s%7d%11d%11d%10.1f%10.1f%12.1f%12.1f  %s / %s" $index [dict keys $clocks] [llength $new_flops] \
            $crossings_before $crossings_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
            [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] [[lindex $new_flops 0] getName] [[lindex $new_flops end] getName]]
        set figures [list $crossings_before $crossings_after $wire_before $wire_after $length_before $length_after]
        set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
    }
    lassign $totals crossings_before crossings_after wire_before wire_after length_before length_after
    lappend lines [format "%d chains, shift steps across clock drivers %d -> %d, scan wire %.1f -> %.1f um, SI net half perimeter %.1f -> %.1f um" \
        $index $crossings_before $crossings_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] \
        [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts "cts: [lindex $lines end]"
    list $crossings_before $crossings_after
}
