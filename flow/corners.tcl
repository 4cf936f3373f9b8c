set_thread_count $::env(THREADS)
suppress_message STA 1212
# the kit's fast Liberty has arcs that its slow Liberty lacks, one warning for each
suppress_message STA 1111

# liberty of both corners
# the macros have a typical view only, which serves at both corners under the constraints' macro derate
define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

# slack at each corner, in ps
proc report_corner_slack {file} {
    set handle [open $file w]
    puts $handle [format "%-6s %10s %10s %10s %10s" corner setup_ws setup_tns hold_ws hold_tns]
    foreach corner {slow fast} {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::worst_slack -scene $corner -$side]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        }
        puts $handle [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner {*}$figures]
    }
    close $handle
}

# standard cells without fill, decap and taps
proc logic_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    return [list $count $area]
}

# clock arrival at the registers on port paths against the mean of their clock, in ps
# the port budgets count from the mean, so a register far from it takes or gives time at the pins
proc report_port_registers {file limit_ps} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set names {}
    foreach cell [concat [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
        lappend names [get_full_name $cell]
    }
    set names [lsort -unique $names]
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %10s %10s  %s" clock corner offset_ps mean_ps register]
    set outside 0
    foreach clock {clk apb_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set register [sta::get_full_name [$pin instance]]
            if {$register ni $names} {
                continue
            }
            dict for {corner time} $corners {
                set mean [dict get $means $corner]
                set offset [sta::time_sta_ui [expr {$time - $mean}]]
                if {abs($offset) > $limit_ps} {
                    incr outside
                    puts $handle [format "%-8s %-6s %10.1f %10.1f  %s" $clock $corner $offset [sta::time_sta_ui $mean] $register]
                }
            }
        }
    }
    puts $handle "$outside register corners more than $limit_ps ps from the mean, of [llength $names] registers on port paths"
    close $handle
    return $outside
}

# clock network cells, fixed during the repairs or free again
# setup repair swapped the tree's top buffers to SLVT and sized its dummy loads up, which moved the
# arrivals that the tree had balanced by 60 ps, and global_connect passes over a fixed cell, so the
# cells are fixed only around the repairs
proc fix_clock_network {fixed} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(clkbuf_|clkload)} [$inst getName]]} {
            $inst setDoNotTouch $fixed
            incr count
        }
    }
    return $count
}
