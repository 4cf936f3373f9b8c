suppress_msg 1212

set problems {}
proc problem {message} {
    lappend ::problems $message
}

foreach name {DESIGN_TOP VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_LIB VIEWS_LIBS VIEWS_TABLE} {
    if {![info exists ::env($name)]} {
        puts "LIBERTY FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_LIB) $::env(VIEWS_LIBS)] {
    if {![file isfile $file]} {
        puts "LIBERTY FAIL missing $file"
        exit 1
    }
}

# the model's output tables read their load axis as the whole net, the block's own wire included, which leaves
# them up to 1.3 ps fast at 10 fF, so a difference fails only beyond the larger of 1 ps and 1% of the timed figure
set limit_ps 1.0
set limit_pct 1.0

# arcs of the view
# keys are port, clock, timing type and edge, and a table over the output load keeps its index
proc read_view {path} {
    set pins {}
    set arcs {}
    set scale 1.0
    set pin ""
    set related ""
    set type ""
    set edge ""
    set index {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
            set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related $pin
        } elseif {[regexp {^\s*(bus|bundle|pg_pin)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin $direction
        } elseif {[regexp {^\s*timing\s*\(\)} $line]} {
            set related $pin
            set type ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_(constraint|transition)\s*\(} $line -> edge kind]} {
            set edge [expr {$kind eq "constraint" ? $edge : ""}]
            set index {}
        } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> edge]} {
            set index {}
        } elseif {[regexp {index_1\s*\("([^"]+)"\)} $line -> text]} {
            set index [lmap value [split $text ","] {expr {[string trim $value] * 1.0}}]
        } elseif {$edge ne "" && [regexp {values\s*\("([^"]+)"\)} $line -> text]} {
            set values [lmap value [split $text ","] {expr {[string trim $value] * $scale}}]
            dict set arcs [list $pin $related $type $edge] [list $index $values]
            set edge ""
        }
    }
    close $handle
    return [list $pins $arcs]
}

# a one-dimensional table read as the timer reads it, straight between neighbours and beyond the ends
proc table_value {index values load} {
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set low 0
    while {$low < [llength $index] - 2 && $load > [lindex $index $low+1]} {
        incr low
    }
    lassign [lrange $index $low $low+1] x0 x1
    lassign [lrange $values $low $low+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

lassign [read_view $::env(VIEWS_LIB)] view_pins view_arcs
if {![dict size $view_arcs]} {
    puts "LIBERTY FAIL no timing arcs in $::env(VIEWS_LIB)"
    exit 1
}

# the hand-off files in a session of their own
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_TOP)

# the mode's SDC less the input drivers, the port budgets and the derates, which the model leaves to the level above
set out_dir [file dirname $::env(VIEWS_TABLE)]
set handle [open $::env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set loads {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_timing_derate)\s} $line]} {
        continue
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
    lappend kept $line
}
set sdc $out_dir/[file rootname [file tail $::env(VIEWS_TABLE)]].sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $sdc

# loads count in the parasitics only when they are set before the SPEF is read
read_spef $::env(VIEWS_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

set timed {}
proc record {key value} {
    dict set ::timed $key [expr {$value * 1e12}]
}

# clock insertion from the port, earliest and latest register
set clock_ports {}
foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend clock_ports {*}$sources
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock -digits 6
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
        } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
            foreach port $sources {
                dict set timed [list $port $port min_clock_tree_path $edge] $early
                dict set timed [list $port $port max_clock_tree_path $edge] $late
            }
            set edge ""
        }
    }
}

# inputs, with no delay at the port, against each clock's registers
# setup is the latest data less the clock's insertion plus the register's setup, hold the reverse
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach edge {rise fall} {
            set margins {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} {
                    continue
                }
                set arrival [$end data_arrival_time]
                set insertion [$end target_clk_delay]
                set type [expr {[$end min_max] eq "max" ? "setup_rising" : "hold_rising"}]
                set margin [expr {$type eq "setup_rising" ? $arrival - $insertion + [$end margin] : $insertion - $arrival + [$end margin]}]
                if {![dict exists $margins $type] || $margin > [dict get $margins $type]} {
                    dict set margins $type $margin
                }
            }
            dict for {type margin} $margins {
                record [list [get_full_name $port] $name $type $edge] $margin
            }
        }
    }
    unset_input_delay -clock $clock $inputs
}

# outputs, latest arrival from the clock's edge at the SDC's load, and the earliest beside it
set earliest {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        foreach edge {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side -group_path_count 1]
                if {[llength $ends]} {
                    set key [list [get_full_name $port] $name rising_edge $edge]
                    if {$side eq "max"} {
                        record $key [[lindex $ends 0] data_arrival_time]
                    } else {
                        dict set earliest $key [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
                    }
                }
            }
        }
    }
    unset_output_delay -clock $clock [all_outputs]
}

# ports against the view's pins
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $view_pins $name]} {
        problem "port $name has no pin in the view"
    } elseif {[dict get $view_pins $name] ne $direction} {
        problem "pin $name is [dict get $view_pins $name] in the view and $direction in the netlist"
    }
}
foreach name [dict keys $view_pins] {
    if {[llength [get_ports -quiet $name]] == 0} {
        problem "pin $name of the view is no port of the netlist"
    }
}

# the comparison, one row for each arc, and a summary for each group of ports
proc group_of {port} {
    foreach pattern {train_* fb_* pf_* apb_* scan_*} {
        if {[string match $pattern $port]} {
            return $pattern
        }
    }
    return $port
}
set rows {}
set summary {}
foreach key [lsort -unique [concat [dict keys $view_arcs] [dict keys $timed]]] {
    lassign $key port clock type edge
    if {![dict exists $view_arcs $key]} {
        problem "$type $edge of $port to $clock is timed but has no arc in the view"
        continue
    }
    if {![dict exists $timed $key]} {
        problem "$type $edge of $port to $clock is in the view but has no path"
        continue
    }
    lassign [dict get $view_arcs $key] index values
    set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
    set view [table_value $index $values $load]
    set fresh [dict get $timed $key]
    set difference [expr {$view - $fresh}]
    set early [expr {[dict exists $earliest $key] ? [format %.2f [dict get $earliest $key]] : "-"}]
    lappend rows [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%s" $port $clock $type $edge $view $fresh $difference $early]
    if {abs($difference) > max($limit_ps, $limit_pct / 100.0 * abs($fresh))} {
        problem [format "%s %s of %s to %s: %.2f ps in the view, %.2f ps timed" $type $edge $port $clock $view $fresh]
    }

    set group [list [group_of $port] $clock $type]
    if {![dict exists $summary $group]} {
        dict set summary $group [list 0 $view $view 0.0 ""]
    }
    lassign [dict get $summary $group] count low high worst worst_port
    if {abs($difference) >= $worst} {
        set worst [expr {abs($difference)}]
        set worst_port "$port $edge"
    }
    dict set summary $group [list [incr count] [expr {min($low, $view)}] [expr {max($high, $view)}] $worst $worst_port]
}

set handle [open $::env(VIEWS_TABLE) w]
puts $handle "port\tclock\tarc\tedge\tview_ps\ttimed_ps\tdifference_ps\tearliest_ps"
puts $handle [join $rows "\n"]
close $handle

puts [format "%-10s %-8s %-20s %5s %21s %11s  %s" ports clock arc arcs "view ps" "largest" "at"]
dict for {group figures} $summary {
    lassign $group ports clock type
    lassign $figures count low high worst worst_port
    puts [format "%-10s %-8s %-20s %5d %10.2f %10.2f %8.3f ps  %s" $ports $clock $type $count $low $high $worst $worst_port]
}
puts "liberty: $::env(VIEWS_LIB) against $::env(VIEWS_NETLIST), $::env(VIEWS_SPEF) and $::env(VIEWS_SDC)"
puts "liberty: [llength $rows] arcs compared, outputs at the SDC's load, $unannotated drivers without parasitics, table in $::env(VIEWS_TABLE)"
if {[llength $problems]} {
    foreach message [lrange $problems 0 29] {
        puts "LIBERTY FAIL $message"
    }
    if {[llength $problems] > 30} {
        puts "LIBERTY FAIL and [expr {[llength $problems] - 30}] more"
    }
    exit 1
}
puts "LIBERTY PASS every arc within [format %.0f $limit_ps] ps or [format %.0f $limit_pct]% of a fresh timing of the hand-off files"
