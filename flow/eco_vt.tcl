# threshold voltage swaps on the extracted patched block
# the repair of the ECO stage times the nets that it changes on Steiner estimates, which read 10 to 43 ps
# above the extraction on the worst paths of the builds so far, so setup misses can remain once the patch
# is routed; a cell's twin of another threshold voltage has the same footprint and pins, so a swap leaves
# every wire and the extraction as they were, and each swap is timed on the extracted parasitics
# on a path that misses setup, a data cell (the registers at both ends included) goes to SLVT, the clock
# cells of the capturing register's own clock path go one step slower, and those of the launching
# register one step faster; a swap is kept only where it
# lowers the sum of those endpoints' shortfalls against the target, leaves the worst slack no worse (or no
# worse than the target), keeps every hold slack at SS and FF above the floor, and keeps a swapped clock
# driver's slew at SS under the ECO stage's clock gate limit
# ahead of those, on a path whose hold slack at SS or FF lies under the floor setting, a data cell (the
# launching register included) goes one step slower where every path through it keeps the setup target,
# which gives the clock swaps room where the patch left a short path with no cell to delay but a register,
# such as one register's output straight into the next one's scan input
set start [clock seconds]
source flow/corners.tcl
source flow/eco_common.tcl
read_db $::env(ECO_PATCH_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set target $::env(ECO_VT_SETUP_TARGET_PS)
set clock_slew_limit $::env(ECO_CLOCK_GATE_SLEW_PS)
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

read_parasitics
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_corner_slack $reports/eco_vt_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_vt_drv_before.txt

proc worst_hold {} {
    return [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
}
# the sum of the shortfalls of the given endpoints' slack (slack_max or slack_min) against the target, in ps
proc shortfall {ends property target} {
    set short 0.0
    foreach pin $ends {
        set slack [get_property $pin $property]
        if {$slack < $target} {
            set short [expr {$short + $slack - $target}]
        }
    }
    return $short
}
# the worst setup slack, and the setup shortfall at the given endpoints
proc setup_state {ends target} {
    return [list [sta::worst_slack -max] [shortfall $ends slack_max $target]]
}

# a swap may take hold slack down to the floor, or to the block's worst hold before the swaps where that is lower
set floor [expr {min([worst_hold], $::env(ECO_VT_HOLD_FLOOR_PS))}]
puts [format "eco vt: setup %.1f ps, hold %.1f ps, hold floor %.1f ps" [sta::worst_slack -max] [worst_hold] $floor]

# threshold voltages from fastest to slowest
set flavours {SL L R}
proc twin {master step} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    set name ${base}_ASAP7_75t_[lindex $::flavours $index]
    if {[get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

proc is_clock_cell {cell} {
    return [is_clock_name [get_full_name $cell] [get_property $cell ref_name]]
}

# the clock cells of a register's own clock path: the driver of its clock pin, the delay buffers above it
# that feed nothing else, and up to ECO_VT_TREE_LEVELS tree buffers above those
proc clock_chain {clock_pin} {
    set chain {}
    set levels 0
    set pin $clock_pin
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![is_clock_cell $cell]} {
            break
        }
        # above the driver, the delay buffers of the tree and of the ECO stage that feed only the chain, and then
        # up to ECO_VT_TREE_LEVELS buffers of the tree, shared or not
        set name [get_full_name $cell]
        set exclusive [expr {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1}]
        if {[llength $chain] > 0 && ($levels > 0 || !($exclusive && [regexp {^clkbuf_(delay|skew_)} $name]))} {
            if {![regexp {^clkbuf_(leaf_|[0-9])} $name] || $levels >= $::env(ECO_VT_TREE_LEVELS)} {
                break
            }
            incr levels
        }
        lappend chain $name
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK || name == A"]
        if {[llength $pin] != 1} {
            break
        }
    }
    return $chain
}

# the clock cells of the clock path of the register that owns the pin, each with its twin the given number of
# threshold voltage steps away, added to the named dictionary of moves
proc add_clock_moves {moves_name pin step} {
    upvar $moves_name moves
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK || name == clk"] {
        foreach name [clock_chain $clock_pin] {
            set master [twin [get_property [get_cells $name] ref_name] $step]
            if {$master ne ""} {
                dict set moves [list $name $master] 1
            }
        }
    }
}

# candidate moves on the paths that lie within the target, each a list of cell and new master: the data
# cells of an endpoint's worst paths together, since its slack is often held by several paths of nearly the
# same delay, and each clock cell alone, one step slower on a capturing register's clock path and one step
# faster on a launching one's; a cell on both kinds of path is tried both ways
proc candidates {target} {
    set data [dict create]
    set clocks [dict create]
    set ::ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count $::env(ECO_VT_PATHS) -unique_paths_to_endpoint -slack_max $target] {
        set end [get_property $path endpoint]
        set key [get_full_name $end]
        if {![dict exists $data $key]} {
            lappend ::ends $end
            dict set data $key [dict create]
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[is_clock_cell $cell]} {
                continue
            }
            set master [get_property $cell ref_name]
            set faster [twin $master -2]
            if {$faster eq ""} {
                set faster [twin $master -1]
            }
            if {$faster ne ""} {
                dict set data $key [get_full_name $cell] $faster
            }
        }
        add_clock_moves clocks $end 1
        # a path starts at the launching register's output, and its clock path at that register's clock pin
        set begin [get_property $path startpoint]
        if {![get_property $begin is_port]} {
            add_clock_moves clocks $begin -1
        }
    }
    set moves {}
    dict for {key cells} $data {
        if {[dict size $cells] > 0} {
            lappend moves $cells
        }
    }
    foreach move [dict keys $clocks] {
        lappend moves [dict create {*}$move]
    }
    return $moves
}

proc swap {cell master} {
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
}

# the worst hold slack, and the hold shortfall against the floor setting at the given endpoints
proc hold_state {ends target} {
    return [list [worst_hold] [shortfall $ends slack_min $target]]
}

# candidate moves on the paths whose hold slack lies under the target: each data cell of an endpoint's worst
# hold path alone, one step slower; the capturing register keeps its cell, since its hold time would change too
proc hold_candidates {target} {
    set moves [dict create]
    set ::hold_ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        set end [get_property $path endpoint]
        lappend ::hold_ends $end
        set end_cell ""
        if {![get_property $end is_port]} {
            set end_cell [get_full_name [get_cells -of_objects $end]]
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {$name eq $end_cell || [is_clock_cell $cell] || [dict exists $moves $name]} {
                continue
            }
            set slower [twin [get_property $cell ref_name] 1]
            if {$slower ne ""} {
                dict set moves $name $slower
            }
        }
    }
    return [lmap {name master} $moves {dict create $name $master}]
}

# the worst setup slack of the paths through a cell's outputs
proc setup_through {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc clock_slew_ok {cell limit} {
    if {![is_clock_cell [get_cells $cell]]} {
        return 1
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]] {
        if {[get_property $pin slew_max] > $limit} {
            return 0
        }
    }
    return 1
}

# original master of each swapped cell, by its database name
set swapped [dict create]
set original [dict create]
set tried 0
proc keep {move old} {
    dict for {cell master} $move {
        set db_name [[sta::sta_to_db_inst [get_cells $cell]] getName]
        if {![dict exists $::original $db_name]} {
            dict set ::original $db_name [dict get $old $cell]
        }
        dict set ::swapped $db_name $master
    }
}
set hold_kept 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
    set kept 0
    set moves [hold_candidates $::env(ECO_VT_HOLD_FLOOR_PS)]
    lassign [hold_state $hold_ends $::env(ECO_VT_HOLD_FLOOR_PS)] hold hold_short
    set wns [sta::worst_slack -max]
    foreach move $moves {
        incr tried
        dict for {cell master} $move {
            set old [dict create $cell [get_property [get_cells $cell] ref_name]]
            swap $cell $master
            lassign [hold_state $hold_ends $::env(ECO_VT_HOLD_FLOOR_PS)] new_hold new_hold_short
            if {$new_hold_short > $hold_short + 0.05 && $new_hold >= $hold - 0.01 && [sta::worst_slack -max] >= min($wns, $target) - 0.01 \
                    && [setup_through $cell] >= $target} {
                set hold $new_hold
                set hold_short $new_hold_short
                keep $move $old
                incr kept
                incr hold_kept
            } else {
                swap $cell [dict get $old $cell]
            }
        }
    }
    puts [format "eco vt: round %d, %d hold endpoints under %.1f ps, %d of %d hold moves kept, hold %.1f ps, %.1f ps short" \
              $round [llength $hold_ends] $::env(ECO_VT_HOLD_FLOOR_PS) $kept [llength $moves] [worst_hold] $hold_short]

    set moves [candidates $target]
    lassign [setup_state $ends $target] wns short
    foreach move $moves {
        incr tried
        set old [dict create]
        dict for {cell master} $move {
            dict set old $cell [get_property [get_cells $cell] ref_name]
            swap $cell $master
        }
        lassign [setup_state $ends $target] new_wns new_short
        set slew_ok 1
        dict for {cell master} $move {
            set slew_ok [expr {$slew_ok && [clock_slew_ok $cell $clock_slew_limit]}]
        }
        if {$new_short > $short + 0.05 && $new_wns >= min($wns, $target) - 0.01 && [worst_hold] >= $floor && $slew_ok} {
            set wns $new_wns
            set short $new_short
            keep $move $old
            incr kept
        } else {
            dict for {cell master} $old {
                swap $cell $master
            }
        }
    }
    puts [format "eco vt: round %d, %d endpoints within %.1f ps, %d of %d moves kept, setup %.1f ps, %.1f ps short of the target, hold %.1f ps" \
              $round [llength $ends] $target $kept [llength $moves] $wns $short [worst_hold]]
    if {$kept == 0} {
        break
    }
}

# every cell keeps its place, and only the swapped cells change their master, to a twin of the same cell
if {[llength [$block getInsts]] != [dict size $placed]} {
    error "eco vt: the block holds [llength [$block getInsts]] cells, not [dict size $placed]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [dict get $placed $name] master x y orient
    set now [[$inst getMaster] getName]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        error "eco vt: $name has moved"
    }
    if {[dict exists $swapped $name]} {
        if {$now ne [dict get $swapped $name] || [regsub {_ASAP7_75t_(SL|L|R)$} $now ""] ne [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]} {
            error "eco vt: $name is $now, not the twin of $master that it was swapped to"
        }
    } elseif {$now ne $master} {
        error "eco vt: $name changed from $master to $now without a swap"
    }
}

write_db $::env(ECO_ODB)

# the swaps are timed again on the extraction read anew, which must give the figures of the last swap
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set wns [sta::worst_slack -max]
read_parasitics
set check_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set check_wns [sta::worst_slack -max]
if {abs($check_wns - $wns) > 0.1 || abs($check_tns - $tns) > 0.5} {
    error [format "eco vt: the extraction read anew gives %.2f ps / %.2f ps, not %.2f ps / %.2f ps" $check_wns $check_tns $wns $tns]
}

report_corner_slack $reports/eco_vt_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_vt_drv.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_vt_paths_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_vt_paths_hold.txt
if {[violations $reports/eco_vt_drv.txt] > [violations $reports/eco_vt_drv_before.txt]} {
    error "eco vt: the swaps added slew, load or fanout violations ($reports/eco_vt_drv.txt)"
}

set handle [open $reports/eco_vt.txt w]
puts $handle "before, on the extracted patched block"
puts -nonewline $handle [read_text $reports/eco_vt_before.txt]
puts $handle "\nafter the swaps, on the same extraction read anew"
puts -nonewline $handle [read_text $reports/eco_vt_after.txt]
set counts [dict create]
dict for {name master} $swapped {
    set kind [expr {[is_clock_name $name $master] ? "clock" : "data"}]
    dict incr counts $kind
}
puts $handle "\nmoves tried       $tried"
puts $handle "hold moves kept   $hold_kept"
puts $handle "cells swapped     [dict size $swapped] ([join [lmap {kind count} $counts {format "%s %d" $kind $count}] ", "])"
dict for {name master} $swapped {
    puts $handle "  $name [dict get $original $name] -> $master"
}
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
