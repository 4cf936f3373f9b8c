foreach name {CLOCK_ODB LIB_DIR MACRO_LIBS BUILD CLOCK_BOXES} {
    if {![info exists ::env($name)]} {
        puts "dump_clock: $name is not set"
        exit 1
    }
}

# slow corner only
suppress_message STA 1212
foreach lib [concat [lsort [glob $::env(LIB_DIR)/*_SS.lib]] $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc constraints/func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    set layer [expr {[info exists ::env(CTS_WIRE_LAYER)] ? $::env(CTS_WIRE_LAYER) : "M5"}]
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_BOXES) w]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc write_box {kind box} {
    puts $::out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

# the ECO stage's clkbuf_skew_* buffers delay a register group below a leaf, so they count as delay buffers
proc buffer_kind {name} {
    foreach {pattern kind} {^clkbuf_leaf_ leaf ^clkbuf_(delay|skew_) delay ^clkbuf_macro_ macro_buffer} {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return trunk
}

write_box die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        write_box macro [$inst getBBox]
    }
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# tree of clk
# walk down from the port through the clock buffers and gates, so that the apb_clk tree stays out
# other buffers and inverters on the way are passed through: one in the trunk is drawn as trunk, and the
# dummy loads that drive nothing are left out
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found x y
set root [list [um $x] [um $y]]
puts $out "port $root"
set queue [list [list [$port getNet] $root 1]]
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net source trunk
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$trunk} {
            puts $out "wire $source [iterm_point $iterm]"
        }
        set output [$inst getFirstOutput]
        set loaded [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [has_loads [$output getNet]]}]
        if {[string match ICG* $master]} {
            set kind gate
        } elseif {[regexp {^clkbuf_} $name]} {
            set kind [buffer_kind $name]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $loaded} {
            set kind [expr {$trunk ? "trunk" : ""}]
        } else {
            continue
        }
        if {$kind ne ""} {
            write_box $kind [$inst getBBox]
        }
        if {$loaded} {
            lappend queue [list [$output getNet] [iterm_point $output] [expr {$kind eq "trunk"}]]
        }
    }
}

# sinks with their late rise arrival in ps
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1 && direction==input"] {
        if {[dict exists $visited [[[sta::sta_to_db_pin $pin] getNet] getName]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set unread 0
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unread
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro_pin" : "sink"}]
    puts $out "$kind [iterm_point $iterm] [format %.1f $arrival]"
}
close $out
if {$unread} {
    puts "dump_clock: $unread sinks of clk without an arrival are left out"
}
