set start [clock seconds]
source flow/corners.tcl
source flow/eco_common.tcl
read_db $::env(ROUTE_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# parasitics of the routed wires, from the session that extracted them
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ROUTE_SPEF)
}

# the port budgets count from the mean clock arrival, which moves with the parasitics, so they are read first
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# registers, clock gates and the tree keep their cells, so that no clock net is routed again
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL* TAPCELL* FILLER* DECAP* TIE*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# hold buffers of the flow's hold repair on the worst path of each endpoint that misses setup by more than the margin
proc hold_buffers_on_failing_paths {margin_ps} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_ps] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[regexp {^hold[0-9]+$} $cell]} {
                dict set names $cell 1
            }
        }
    }
    return [dict keys $names]
}

# clock gates whose worst register clock pin slew at the slow corner lies above the limit, swapped to the
# next drive strength of the same threshold voltage
proc upsize_clock_gates {limit_ps} {
    set next {ICGx1 ICGx2 ICGx2 ICGx4 ICGx3 ICGx4 ICGx4 ICGx5}
    set upsized {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_(.*)$} $master -> size vt] || ![dict exists $next $size]} {
            continue
        }
        set worst 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    # in the user time unit of the constraints, ps
                    set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
                    set worst [expr {max($worst, $slew)}]
                }
            }
        }
        if {$worst > $limit_ps} {
            set cell [get_cells [$inst getName]]
            replace_cell $cell [lindex [get_lib_cells */[dict get $next $size]_ASAP7_75t_$vt] 0]
            lappend upsized [format "%s:%.0f" [$inst getName] $worst]
        }
    }
    return $upsized
}

# register groups that miss setup while every path out of them has slack: the clock of each group, below a
# clock gate copy or a leaf buffer, is delayed by delay buffers ahead of that driver's clock input, one
# step for each ECO_DELAY_STEP_PS of the miss and the margin, while the group's worst path out keeps the margin
proc delay_register_groups {margin_ps} {
    set step $::env(ECO_DELAY_STEP_PS)
    set cell [lindex [get_lib_cells */$::env(CTS_DELAY_BUFFER)] 0]
    set misses [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set register [get_cells -of_objects [get_property $path endpoint]]
        set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
        if {$clock_pin eq "" || ![string match *DFF* [get_property $register ref_name]] && ![string match SDF* [get_property $register ref_name]]} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        set name [get_full_name $driver]
        if {![string match ICG* [get_property $driver ref_name]] && ![regexp {^clkbuf_(leaf|delay)} $name]} {
            continue
        }
        set slack [get_property $path slack]
        if {![dict exists $misses $name] || [dict get $misses $name] > $slack} {
            dict set misses $name $slack
        }
    }
    set delayed {}
    dict for {name miss} $misses {
        set driver [get_cells $name]
        set output [get_pins -of_objects $driver -filter "direction == output"]
        set registers {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            lappend registers [get_cells -of_objects $pin]
        }
        # the worst path of each path group that the registers launch into
        set out_slack 1e9
        foreach path [find_timing_paths -from $registers -path_delay max -group_path_count 1] {
            set out_slack [expr {min($out_slack, [get_property $path slack])}]
        }
        set steps [expr {int(ceil((-$miss + 5.0) / $step))}]
        if {$steps * $step > $out_slack - $margin_ps} {
            continue
        }
        # the clock input: CLK of a gate, A of a buffer
        set input [get_pins -of_objects $driver -filter "name == CLK"]
        if {$input eq ""} {
            set input [get_pins -of_objects $driver -filter "name == A"]
        }
        set location [[sta::sta_to_db_inst $driver] getLocation]
        for {set index 0} {$index < $steps} {incr index} {
            set net [get_nets -of_objects $input]
            insert_buffer -buffer_cell $cell -net $net -load_pins $input -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
                -buffer_name clkbuf_skew_[llength $delayed]_$index -net_name clknet_skew_[llength $delayed]_$index
        }
        lappend delayed [format "%s:%.1f:%d" $name $miss $steps]
    }
    return $delayed
}

# the clock buffer's loads move to the nearby net of the same ungated tree that best balances their worst path
# out against their worst path in, judged by the arrival at that net's nearest load, with the gain on the path
# out counted up to the limit; the loads join that net and a new buffer is inserted ahead of them, so that the
# net and the new one are estimated from their Steiner trees, since their extracted parasitics lack the moved pins
proc advance_clock_buffer {buffer out_slack in_slack radius_um limit_ps} {
    set block [ord::get_db_block]
    set radius [ord::microns_to_dbu $radius_um]
    set buffer_input [$buffer findITerm A]
    set current [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set clocks [lsort [lmap clock [get_property [get_pins [$buffer getName]/A] clocks] {get_full_name $clock}]]
    if {$clocks eq ""} {
        return ""
    }
    set clock_net [[$buffer findITerm Y] getNet]
    set pins {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set load_arrival [get_property [get_pins [[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]] arrival_max_rise]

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
    if {$best eq ""} {
        return ""
    }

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

    # delay buffers that fed only the old buffer would drive nothing, and are removed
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
    set load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $master -net [get_nets [$best getName]] -load_pins $load_pins -location $location \
        -buffer_name ${buffer_name}_advanced -net_name [string map {clkbuf_ clknet_} $buffer_name]_advanced
    set advance [expr {$load_arrival - [get_property [lindex $load_pins 0] arrival_max_rise]}]
    return [format "%s:%.1f" [$best getName] $advance]
}

# macros whose read paths miss setup, each behind a clock buffer of its own
proc advance_macro_clocks {radius_um} {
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
        if {$out_slack >= 0} {
            continue
        }
        set in_slack 1e9
        foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 1] {
            set in_slack [expr {min($in_slack, [get_property $path slack])}]
        }
        set tap [advance_clock_buffer $buffer $out_slack $in_slack $radius_um 1e9]
        if {$tap ne ""} {
            lappend advanced [format "%s:%.1f:%.1f:%s" $name $out_slack $in_slack $tap]
        }
    }
    return $advanced
}

# register groups below a leaf buffer of the ungated tree that launch paths missing setup, while the paths into
# them have slack; the gain is counted up to the margin, since every picosecond of advance takes hold slack
# from the paths that they launch
proc advance_register_groups {radius_um margin_ps} {
    set misses [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
        if {$clock_pin eq ""} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
        set name [get_full_name $driver]
        if {![regexp {^clkbuf_(leaf|delay)} $name]} {
            continue
        }
        set slack [get_property $path slack]
        if {![dict exists $misses $name] || [dict get $misses $name] > $slack} {
            dict set misses $name $slack
        }
    }
    set advanced {}
    dict for {name out_slack} $misses {
        # a leaf that a macro clock buffer was moved onto keeps its place, since the macro would move along
        set registers {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
            lappend registers [get_cells -of_objects $pin]
        }
        if {[llength [get_cells -quiet -filter "ref_name !~ *DFF* && ref_name !~ SDF*" $registers]] > 0} {
            continue
        }
        set in_slack 1e9
        foreach path [find_timing_paths -to $registers -path_delay max -group_path_count 1] {
            set in_slack [expr {min($in_slack, [get_property $path slack])}]
        }
        set tap [advance_clock_buffer [[ord::get_db_block] findInst $name] $out_slack $in_slack $radius_um $margin_ps]
        if {$tap ne ""} {
            lappend advanced [format "%s:%.1f:%.1f:%s" $name $out_slack $in_slack $tap]
        }
    }
    return $advanced
}

# nets whose wire runs over one of their own pins across a gcell line, where a router worker that starts
# at that line can take the pin as a terminal with every access point outside its box (DRT-1231)
proc pin_crossing_nets {skip} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    lassign [$grid getGridX] origin_x next_x
    lassign [$grid getGridY] origin_y next_y
    set step_x [expr {$next_x - $origin_x}]
    set step_y [expr {$next_y - $origin_y}]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getRoutingLevel] > 1} {
                    lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        if {$pins eq ""} {
            continue
        }
        set crossing 0
        $iterator begin [$net getWire]
        while {!$crossing && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set box [$shape getBox]
                set layer [[$shape getTechLayer] getName]
                foreach pin $pins {
                    lassign $pin pin_layer x1 y1 x2 y2
                    if {$pin_layer ne $layer} {
                        continue
                    }
                    set low_x [expr {max($x1, [$box xMin])}]
                    set high_x [expr {min($x2, [$box xMax])}]
                    set low_y [expr {max($y1, [$box yMin])}]
                    set high_y [expr {min($y2, [$box yMax])}]
                    if {$low_x >= $high_x || $low_y >= $high_y} {
                        continue
                    }
                    set line_x [expr {$origin_x + (($high_x - $origin_x) / $step_x) * $step_x}]
                    set line_y [expr {$origin_y + (($high_y - $origin_y) / $step_y) * $step_y}]
                    if {$line_x >= $low_x && $line_x > $x1 && $line_x < $x2 || $line_y >= $low_y && $line_y > $y1 && $line_y < $y2} {
                        set crossing 1
                        break
                    }
                }
                if {$crossing} {
                    break
                }
            }
        }
        if {$crossing} {
            lappend nets $net
        }
    }
    return $nets
}

# state before the repair
report_corner_slack $reports/eco_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv_before.txt
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# macros clocked earlier where their write and address paths allow it, ahead of the hold buffer removal, since
# an earlier macro clock also leaves its inputs more hold slack
set advanced [advance_macro_clocks $::env(ECO_CLOCK_TAP_RADIUS_UM)]
puts "eco: [llength $advanced] macro clocks advanced: [join $advanced]"
set advanced_groups [advance_register_groups $::env(ECO_CLOCK_TAP_RADIUS_UM) $::env(ECO_SETUP_MARGIN_PS)]
puts "eco: [llength $advanced_groups] register groups advanced: [join $advanced_groups]"

# hold buffers on failing setup paths
# hold repair before routing put buffers for the prefetched bitmap macros' input hold on the shared part of
# nets that also feed the lookup's bitmap and the mark registers, so those registers' setup paths carry up to
# four hold buffers (100 ps); they are removed, and hold repair below puts delay only where setup allows it
set relocated [hold_buffers_on_failing_paths $::env(ECO_SETUP_MARGIN_PS)]
if {[llength $relocated] > 0} {
    remove_buffers {*}[get_cells $relocated]
}
puts "eco: [llength $relocated] hold buffers removed from failing setup paths"

# clock gates whose registers see a slow clock edge take the next drive strength
set upsized [upsize_clock_gates $::env(ECO_CLOCK_GATE_SLEW_PS)]
puts "eco: [llength $upsized] clock gates upsized: [join $upsized]"

# register groups clocked later where their own paths out allow it
set delayed [delay_register_groups $::env(ECO_SETUP_MARGIN_PS)]
puts "eco: [llength $delayed] register groups delayed: [join $delayed]"

# an incremental global route merges the routes of a removed buffer's two nets, and stops where the buffer's
# pin lies off them (GRT-0703), so the buffers go first and the whole block is routed globally again; only
# the nets that lose their wires below are routed in detail from the new guides
if {[llength $relocated] > 0 || [llength $upsized] > 0 || [llength $advanced] > 0 || [llength $advanced_groups] > 0 || [llength $delayed] > 0} {
    global_route -congestion_report_file $reports/eco_congestion_pre.rpt
}

# repair
# a net that the repair changes is estimated from its Steiner tree, and every other net keeps its extracted
# parasitics, because estimate_parasitics would replace them all
# the routes that global routing rebuilds from the database's guides miss pins (EST-0026), and repair_design
# stops on such a net (RSZ-0074), so the changed nets are not estimated from them
est::set_parasitics_src placement
global_route -start_incremental
fix_clock_network 1
repair_design -slew_margin $::env(ECO_DRV_MARGIN_PERCENT) -cap_margin $::env(ECO_DRV_MARGIN_PERCENT)

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(ECO_SETUP_REPAIR_TNS_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
# hold repair keeps the setup margin too, since with none it spent the whole setup slack of the relocated
# buffers' paths again, on the estimate, and left them 26 ps short once extracted
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

fix_clock_network 0

# new and resized cells
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend added $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $placed $name] 0]} {
        lappend resized $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $placed] + [llength $added] - [llength [$block getInsts]]}]

# only new and resized cells move
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set changed [changed_nets $connections]
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
set unblocked [pin_crossing_nets $changed]
foreach net $unblocked {
    dict set changed [$net getName] $net
}
destroy_wires $changed
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# routing of the changed nets
set markers [route_changed_nets $reports/eco_drc.rpt $reports/eco_antennas.txt]

# every cell that the repair left as it was keeps its place
set shifted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || $name in $resized} {
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $placed $name]} {
        lappend shifted $name
    }
}
if {[llength $shifted] > 0} {
    error "eco: [llength $shifted] cells that the repair did not change have moved, among them [lrange $shifted 0 4]"
}

# the database is written ahead of extraction, which rewrites the wires
write_db $::env(ECO_PATCH_ODB)

# state after the repair, on the patched wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(FLOW_SDC)
report_corner_slack $reports/eco_slack_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_paths_hold.txt

set handle [open $reports/eco_slack.txt w]
puts $handle "before, on the extracted routed block"
puts -nonewline $handle [read_text $reports/eco_slack_before.txt]
puts $handle "\nafter, on the extracted patched block"
puts -nonewline $handle [read_text $reports/eco_slack_after.txt]
close $handle

set kinds [dict create]
foreach name $added {
    dict incr kinds [regsub {[0-9_]+$} $name ""]
}
lassign [logic_cells] cells area
set handle [open $reports/eco_summary.txt w]
puts $handle "resized cells     [llength $resized]"
puts $handle "added cells       [llength $added]"
dict for {kind count} $kinds {
    puts $handle [format "  %-15s %d" $kind $count]
}
puts $handle "removed cells     $removed"
puts $handle "  hold on failing setup paths [llength $relocated]"
puts $handle "upsized gates     [llength $upsized] [join $upsized]"
puts $handle "advanced macros   [llength $advanced] [join $advanced]"
puts $handle "advanced groups   [llength $advanced_groups] [join $advanced_groups]"
puts $handle "delayed groups    [llength $delayed] [join $delayed]"
puts $handle "moved cells       0 of [expr {[dict size $placed] - $removed - [llength $resized]}] unchanged"
puts $handle "rerouted nets     [dict size $changed]"
puts $handle "unblocked nets    [llength $unblocked]"
puts $handle "drv before        [violations $reports/eco_drv_before.txt]"
puts $handle "drv after         [violations $reports/eco_drv.txt]"
puts $handle "drc markers       $markers"
puts $handle "cells             $cells"
puts $handle [format "cell area um2     %.1f" $area]
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
