# the nearby net of the same ungated tree that best balances a clock buffer's worst path out against its worst
# path in, judged by the arrival at that net's nearest load, with the gain on the path out counted up to the limit
proc best_clock_tap {buffer out_slack in_slack radius_um limit_ps} {
    set block [ord::get_db_block]
    set radius [ord::microns_to_dbu $radius_um]
    set buffer_input [$buffer findITerm A]
    set current [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set clocks [lsort [lmap clock [get_property [get_pins [$buffer getName]/A] clocks] {get_full_name $clock}]]
    if {$clocks eq ""} {
        return ""
    }
    set clock_net [[$buffer findITerm Y] getNet]

    # taps: nets driven by buffers of the clock trees, none of them behind a clock gate
    lassign [$buffer getLocation] x y
    set best_score [expr {min($out_slack, $limit_ps)}]
    set best_advance 0
    set best ""
    foreach tap [$block getNets] {
        if {$tap eq [$buffer_input getNet] || $tap eq $clock_net || [$tap getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set nearest ""
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance <= $radius && ($nearest eq "" || $distance < $shortest)} {
                set nearest $iterm
                set shortest $distance
            }
        }
        if {$driver eq "" || $nearest eq "" || ![regexp {^(clkbuf_|delaybuf_)} [$driver getName]] || [string match clkbuf_macro_* [$driver getName]]} {
            continue
        }
        set pin [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]] ne $clocks} {
            continue
        }
        set advance [expr {$current - $arrival}]
        set score [expr {min($out_slack + $advance, $in_slack - $advance, $limit_ps)}]
        if {$advance > 0 && ($score > $best_score || $score == $best_score && $best ne "" && $advance < $best_advance)} {
            set best_score $score
            set best_advance $advance
            set best $tap
        }
    }
    return $best
}

# delay buffers that fed only a moved buffer drive nothing, and are removed
proc remove_dead_feed {feed} {
    while {[llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
        set driver [[lindex [$feed getITerms] 0] getInst]
        if {![regexp {^(clkbuf_|delaybuf_)} [$driver getName]]} {
            break
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $feed
        set feed $next
    }
}

# the clock buffer's loads move to the best tap and a new buffer is inserted ahead of them, so that the net and
# the new one are estimated from their Steiner trees, since their extracted parasitics lack the moved pins
proc advance_clock_buffer {buffer out_slack in_slack radius_um limit_ps} {
    set best [best_clock_tap $buffer $out_slack $in_slack $radius_um $limit_ps]
    if {$best eq ""} {
        return ""
    }
    set buffer_input [$buffer findITerm A]
    set clock_net [[$buffer findITerm Y] getNet]
    set pins {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set load_arrival [get_property [get_pins [[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]] arrival_max_rise]

    set master [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0]
    set location [lmap coordinate [$buffer getLocation] {ord::dbu_to_microns $coordinate}]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $best
    }
    set buffer_name [$buffer getName]
    set feed [$buffer_input getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $clock_net

    remove_dead_feed $feed
    set load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $master -net [get_nets [$best getName]] -load_pins $load_pins -location $location \
        -buffer_name ${buffer_name}_advanced -net_name [string map {clkbuf_ clknet_} $buffer_name]_advanced
    set advance [expr {$load_arrival - [get_property [lindex $load_pins 0] arrival_max_rise]}]
    return [format "%s:%.1f" [$best getName] $advance]
}

# the clock buffer itself takes its input from the best tap, where the parasitics are estimated again afterwards
proc retap_clock_buffer {buffer out_slack in_slack radius_um limit_ps} {
    set best [best_clock_tap $buffer $out_slack $in_slack $radius_um $limit_ps]
    if {$best eq ""} {
        return ""
    }
    set load [lindex [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction==input"] 0]
    set load_arrival [get_property $load arrival_max_rise]
    set buffer_input [$buffer findITerm A]
    set feed [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $best
    remove_dead_feed $feed
    estimate_parasitics -placement
    set advance [expr {$load_arrival - [get_property $load arrival_max_rise]}]
    return [format "%s:%.1f" [$best getName] $advance]
}

# macros whose read paths have less slack than the bound, each behind a clock buffer of its own, moved by the
# given procedure
proc advance_macro_clocks {radius_um {read_slack_ps 0} {move advance_clock_buffer}} {
    set advanced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set buffer ""
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            if {[string match clknet_macro_* [$net getName]]} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        set buffer [$driver getInst]
                    }
                }
            } else {
                lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
        if {$buffer eq ""} {
            continue
        }
        set out_slack 1e9
        foreach path [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1] {
            set out_slack [expr {min($out_slack, [get_property $path slack])}]
        }
        if {$out_slack >= $read_slack_ps} {
            continue
        }
        set in_slack 1e9
        foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1] {
            set in_slack [expr {min($in_slack, [get_property $path slack])}]
        }
        set tap [$move $buffer $out_slack $in_slack $radius_um 1e9]
        if {$tap ne ""} {
            lappend advanced [format "%s:%.1f:%.1f:%s" $name $out_slack $in_slack $tap]
        }
    }
    return $advanced
}

