# procedures that the ECO stage's patch (eco.tcl) and its threshold voltage swaps (eco_vt.tcl) share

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
