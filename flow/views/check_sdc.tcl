suppress_msg 1212

foreach name {DESIGN_TOP VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_LIBS VIEWS_OUT} {
    if {![info exists ::env($name)]} {
        puts "SDC FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_LIBS)] {
    if {![file isfile $file]} {
        puts "SDC FAIL missing $file"
        exit 1
    }
}

# the kit's Liberty and the hand-off files, and nothing of the flow
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_TOP)

# a constraint whose object is missing is only a warning, so the read is searched for any
sta::redirect_string_begin
set status [catch {read_sdc $::env(VIEWS_SDC)} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$status} {
    puts "SDC FAIL $::env(VIEWS_SDC) does not read: $message"
    exit 1
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
read_spef $::env(VIEWS_SPEF)

# written again, the constraints must come out as they went in
proc commands {path} {
    set handle [open $path]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set found {}
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend found $line
        }
    }
    return [lsort $found]
}
write_sdc -no_timestamp $::env(VIEWS_OUT)
set before [commands $::env(VIEWS_SDC)]
set after [commands $::env(VIEWS_OUT)]
set lost {}
set gained {}
foreach line $before {
    if {[lsearch -exact -sorted $after $line] < 0} {
        lappend lost $line
    }
}
foreach line $after {
    if {[lsearch -exact -sorted $before $line] < 0} {
        lappend gained $line
    }
}

# worst slack at this corner and at each interface's ports, for the record
set clocks [lmap clock [all_clocks] {get_name $clock}]
set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts "sdc: $::env(VIEWS_SDC), [llength $before] constraints, clocks [join $clocks {, }], setup WNS $setup ps, hold WNS $hold ps"

proc worst_slack {direction ports side} {
    set found ""
    foreach end [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$found eq "" || $slack < $found} {
            set found $slack
        }
    }
    return [expr {$found eq "" ? "-" : [format %.1f $found]}]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set taken {}
puts [format "%-10s %-4s %10s %10s" ports dir "setup ps" "hold ps"]
foreach {label patterns} {resets {rst_n apb_rst_n} train_* train_* fb_* fb_* pf_* pf_* apb_* apb_* scan_* scan_*} {
    foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
        set group {}
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports || $name in $taken} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend group $port
                    lappend taken $name
                    break
                }
            }
        }
        if {[llength $group]} {
            puts [format "%-10s %-4s %10s %10s" $label [expr {$direction eq "from" ? "in" : "out"}] \
                [worst_slack $direction $group max] [worst_slack $direction $group min]]
        }
    }
}

set failed 0
foreach line $warnings {
    puts "SDC FAIL read: $line"
    incr failed
}
foreach line [lrange $lost 0 9] {
    puts "SDC FAIL not kept: $line"
}
foreach line [lrange $gained 0 9] {
    puts "SDC FAIL not in the file: $line"
}
if {$failed || [llength $lost] || [llength $gained] || ![llength $clocks]} {
    if {![llength $clocks]} {
        puts "SDC FAIL no clock"
    }
    exit 1
}
puts "SDC PASS read with no warning in a fresh session, and written again unchanged"
