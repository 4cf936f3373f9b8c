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
