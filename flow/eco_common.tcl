# procedures that the ECO stage's patch (eco.tcl), its threshold voltage swaps (eco_vt.tcl) and the functional
# ECO (eco/logic_eco.tcl) share

# the number of violations in a report of report_check_types -violators
proc violations {file} {
    set count [regexp -all -line {VIOLATED\)?\s*$} [read_text $file]]
    return $count
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# a cell of the clock network: a clock gate, or a buffer of the tree, of its delay balancing or of the ECO stage
proc is_clock_name {name master} {
    return [expr {[string match ICG* $master] || [regexp {^(clkbuf_|delaybuf_)} $name]}]
}

# the pins of a net, sorted, as instance/pin and port names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# nets whose wire runs over one of their own pins across a gcell line, where a router worker that starts
# at that line can take the pin as a terminal with every access point outside its box (DRT-1231)
proc pin_crossing_nets {skip} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    lassign [$grid getGridX] origin_x next_x
    lassign [$grid getGridY] origin_y next_y
    set step_x [expr {$next_x - $origin_x}]
    set step_y [expr {$next_y - $origin_y}]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getRoutingLevel] > 1} {
                    lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {$pins eq ""} {
            continue
        }
        set crossing 0
        $iterator begin [$net getWire]
        while {!$crossing && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set box [$shape getBox]
                set layer [[$shape getTechLayer] getName]
                foreach pin $pins {
                    lassign $pin pin_layer x1 y1 x2 y2
                    if {$pin_layer ne $layer} {
                        continue
                    }
                    set low_x [expr {max($x1, [$box xMin])}]
                    set high_x [expr {min($x2, [$box xMax])}]
                    set low_y [expr {max($y1, [$box yMin])}]
                    set high_y [expr {min($y2, [$box yMax])}]
                    if {$low_x >= $high_x || $low_y >= $high_y} {
                        continue
                    }
                    set line_x [expr {$origin_x + (($high_x - $origin_x) / $step_x) * $step_x}]
                    set line_y [expr {$origin_y + (($high_y - $origin_y) / $step_y) * $step_y}]
                    if {$line_x >= $low_x && $line_x > $x1 && $line_x < $x2 || $line_y >= $low_y && $line_y > $y1 && $line_y < $y2} {
                        set crossing 1
                        break
                    }
                }
                if {$crossing} {
                    break
                }
            }
        }
        if {$crossing} {
            lappend nets $net
        }
    }
    return $nets
}
