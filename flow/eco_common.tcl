# procedures that the ECO stage's patch (eco.tcl), its threshold voltage swaps (eco_vt.tcl) and the functional
# ECO with its timing (eco/logic_eco.tcl, eco/logic_eco_timing.tcl) share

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

# nets whose pins differ from the snapshot of net_pins, by name
proc changed_nets {connections} {
    set changed [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set changed $name $net
        }
    }
    return $changed
}

proc destroy_wires {nets} {
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# detailed routing of the nets without wires, which stops on any marker that remains
# a router run that stops is not run again in this session, because the next run would keep the stopped
# run's markers and report them, although no worker visits them again (339 stale markers in runs/12)
proc route_changed_nets {drc_report antenna_report} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
    check_antennas -report_file $antenna_report
    set markers [regexp -all -line {^\s*violation type:} [read_text $drc_report]]
    if {$markers > 0} {
        error "eco: $markers routing markers remain, see $drc_report"
    }
    return $markers
}
