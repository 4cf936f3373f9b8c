read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the writer's obstructions stop at the extent of the drawn shapes, short of the die edge where nothing is
# drawn, and cover the pins, so they are replaced by the whole die on every metal layer with an opening at each pin
# the kit sets USEMINSPACING OBS OFF, so a wire that meets a pin must keep the wide-metal spacing from the
# obstruction, and each opening reaches that far beyond its pin (0.072 um on M4 to M7)
set openings [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set clearance [expr {max([$layer getSpacing], [$layer findV55Spacing [$die dx] [$die dx]])}]
            dict lappend openings [$layer getName] [list \
                [expr {max([$box xMin] - $clearance, [$die xMin])}] \
                [expr {max([$box yMin] - $clearance, [$die yMin])}] \
                [expr {min([$box xMax] + $clearance, [$die xMax])}] \
                [expr {min([$box yMax] + $clearance, [$die yMax])}]]
        }
    }
}

# rectangles of the die less the openings, in horizontal bands between the openings' edges
proc cover {die openings} {
    set edges [list [$die yMin] [$die yMax]]
    foreach opening $openings {
        lappend edges [lindex $opening 1] [lindex $opening 3]
    }
    set edges [lsort -integer -unique $edges]

    set rects {}
    set spans {}
    set start [$die yMin]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set blocked {}
        foreach opening $openings {
            lassign $opening left bottom right top
            if {$bottom <= $low && $top >= $high} {
                lappend blocked [list $left $right]
            }
        }
        set free {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span left right
            if {$left > $x} {
                lappend free [list $x $left]
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$die xMax]} {
            lappend free [list $x [$die xMax]]
        }

        # a band like the one below it extends that band's rectangles
        if {$free ne $spans} {
            foreach span $spans {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
            set spans $free
            set start $low
        }
    }
    foreach span $spans {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
    }
    return $rects
}

set obstruction [list "  OBS"]
set metals {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    lappend metals $name
    lappend obstruction "    LAYER $name ;"
    set layer_openings [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
    foreach rect [cover $die $layer_openings] {
        set microns {}
        foreach value $rect {
            lappend microns [format %.3f [expr {double($value) / $dbu}]]
        }
        lappend obstruction "      RECT [join $microns] ;"
    }
}
lappend obstruction "  END"

set handle [open $::env(VIEWS_OUT)]
set lines [split [read $handle] "\n"]
close $handle
set first [lsearch -exact $lines "  OBS"]
if {$first >= 0} {
    set last [expr {$first + [lsearch -exact [lrange $lines $first end] "  END"]}]
} else {
    set first [lsearch -exact $lines "END [$block getName]"]
    set last [expr {$first - 1}]
}
set handle [open $::env(VIEWS_OUT) w]
puts -nonewline $handle [join [concat [lrange $lines 0 $first-1] $obstruction [lrange $lines $last+1 end]] "\n"]
close $handle

# pin layers
set handle [open $::env(VIEWS_OUT)]
set pin ""
set pins 0
set high {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        incr pins
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > 7} {
            lappend high "$pin on $layer"
        }
    }
}
close $handle
if {$pins != [llength [[ord::get_db_block] getBTerms]]} {
    puts "views: $pins pins in the abstract, [llength [[ord::get_db_block] getBTerms]] in the database"
    exit 1
}
if {[llength $high]} {
    puts "views: pins above M7: [lrange $high 0 9]"
    exit 1
}
puts "views: $::env(VIEWS_OUT), $pins pins, all on M7 and below, obstructions on [lindex $metals 0] to [lindex $metals end] but for the pins"
