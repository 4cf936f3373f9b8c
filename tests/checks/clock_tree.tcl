proc fail {message} {
    puts "CLOCK-TREE FAIL $message"
    exit 1
}

foreach name {CHECK_ODB BUILD SS_LIBS MACRO_LIBS CLOCK_SKEW_LIMIT_PS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(CHECK_ODB) $::env(BUILD)/tech/set_rc.tcl $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
    fail "missing $spef"
}

# slow corner only
suppress_message STA 1212
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    # the tree is routed on the flow's clock layer, where the platform's clock wire is a blend
    if {[info exists ::env(CTS_WIRE_LAYER)]} {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    }
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set clocks {clk apb_clk}

# tree structure
# a sink that the port reaches through no buffer or inverter has no tree, whatever its latency
proc unbuffered_sinks {block port} {
    set found 0
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net buffers
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [string match ICG* $master]} {
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                set step [expr {[string match ICG* $master] ? 0 : 1}]
                lappend queue [list [$output getNet] [expr {$buffers + $step}]]
            } elseif {$buffers == 0} {
                incr found
            }
        }
    }
    return $found
}

# latency of one clock pin, midway between the early and the late arrival of the rising edge,
# so that the constraints' derates cancel
proc pin_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set clock ""
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
                continue
            }
            if {$kind ne "prop"} {
                $paths finish
                fail "[get_full_name $pin] sees an ideal clock"
            }
            lappend times [$path arrival]
        }
        $paths finish
    }
    if {$clock eq "" || ![llength $times]} {
        return {}
    }
    set latency [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
    return [list $clock $latency]
}

proc summary {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%6d pins  latency min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps" \
        $count $low $mean $high [expr {$high - $low}]]
}

foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is ideal"
    }
    if {[llength [all_registers -fall_clock $clock]]} {
        fail "$clock has falling-edge registers, which this check does not time"
    }
    set unbuffered [unbuffered_sinks $block $clock]
    if {$unbuffered} {
        fail "$unbuffered sinks of $clock hang on the port with no clock buffer: no tree is built"
    }
}

# deliberate offsets
# the ECO stage delays a register group for setup of the paths into it (clkbuf_skew_*) and moves a group or a
# macro to an earlier tap for setup of the paths out of it (*_advanced, to which the buffer insertion appends
# a number); such sinks are named with their amount and left out of the balanced figure
proc offset_buffer {block pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[regexp {^clkbuf_skew_|_advanced[0-9]*$} $name]} {
            return $name
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# sinks: registers, clock gates left out, and the macros' clock pins
foreach clock $clocks {
    set latencies($clock,registers) {}
    set latencies($clock,balanced) {}
    set latencies($clock,macros) {}
    set offsets($clock) [dict create]
}
# a spare flop whose clock pin is still on its tie net is left to the spare check
set unread {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        || [string match $::env(SPARE_PREFIX)* [get_full_name [get_nets -of_objects $pin]]]} {
        continue
    }
    set found [pin_latency $pin]
    if {![llength $found]} {
        lappend unread [get_full_name $pin]
        continue
    }
    lassign $found clock latency
    lappend latencies($clock,registers) $latency
    set buffer [offset_buffer $block $pin]
    if {$buffer eq ""} {
        lappend latencies($clock,balanced) $latency
    } else {
        dict lappend offsets($clock) $buffer $latency
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1 && direction==input"] {
        set found [pin_latency $pin]
        if {![llength $found]} {
            lappend unread [get_full_name $pin]
            continue
        }
        lassign $found clock latency
        lappend latencies($clock,macros) $latency
    }
}
if {[llength $unread]} {
    fail "[llength $unread] clock pins without a clock arrival, such as [lrange $unread 0 4]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

puts "clock tree: $::env(CHECK_ODB), slow corner, $parasitics"
foreach clock $clocks {
    if {![llength $latencies($clock,balanced)]} {
        fail "no register of $clock is clocked without a deliberate offset"
    }
    puts [format "%-8s balanced  %s" $clock [summary $latencies($clock,balanced)]]
    puts [format "%-8s registers %s" $clock [summary $latencies($clock,registers)]]
    if {[llength $latencies($clock,macros)]} {
        puts [format "%-8s macros    %s" $clock [summary $latencies($clock,macros)]]
        puts [format "%-8s all       %s" $clock [summary [concat $latencies($clock,registers) $latencies($clock,macros)]]]
    }
    set centre [mean $latencies($clock,balanced)]
    dict for {buffer values} $offsets($clock) {
        set reason [expr {[string match clkbuf_skew_* $buffer] ? "delayed by the ECO stage for setup into the group" : "advanced by the ECO stage for setup out of the group"}]
        puts [format "%-8s offset    %-48s %4d pins %+7.1f ps from the balanced mean, %s" $clock $buffer [llength $values] [expr {[mean $values] - $centre}] $reason]
    }
}

# the register skew target
# a miss passes only while signoff/pending lists it under clock_skew with a figure that still describes it
set limit $::env(CLOCK_SKEW_LIMIT_PS)
set balanced [concat $latencies(clk,balanced)]
set skew [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
set listed ""
if {[file isfile signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "clock_skew"} {
            if {![regexp {([0-9]+(?:\.[0-9]+)?) ps} $line -> listed]} {
                close $handle
                fail "the clock_skew row of signoff/pending gives no figure in ps"
            }
        }
    }
    close $handle
}
if {$skew <= $limit} {
    if {$listed ne ""} {
        fail [format "balanced register skew of clk %.1f ps meets %.1f ps, but signoff/pending still lists clock_skew" $skew $limit]
    }
    puts [format "CLOCK-TREE PASS balanced register skew of clk %.1f ps within %.1f ps" $skew $limit]
} elseif {$listed eq ""} {
    fail [format "balanced register skew of clk %.1f ps misses %.1f ps" $skew $limit]
} elseif {abs($skew - $listed) > 1.0} {
    fail [format "balanced register skew of clk %.1f ps, but signoff/pending lists %.1f ps under clock_skew" $skew $listed]
} else {
    puts [format "CLOCK-TREE PASS balanced register skew of clk %.1f ps misses %.1f ps, listed under clock_skew in signoff/pending" $skew $limit]
}
