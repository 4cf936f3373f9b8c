set start [clock seconds]
source flow/corners.tcl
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

proc violations {file} {
    set handle [open $file]
    set count [regexp -all -line {VIOLATED\)?\s*$} [read $handle]]
    close $handle
    return $count
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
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

# repair
# a net that the repair changes is estimated from its Steiner tree, and every other net keeps its extracted
# parasitics, because estimate_parasitics would replace them all
# the routes that global routing rebuilds from the database's guides miss pins (EST-0026), and repair_design
# stops on such a net (RSZ-0074), so the changed nets are not estimated from them
est::set_parasitics_src placement
global_route -start_incremental
fix_clock_network 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns $::env(SETUP_REPAIR_TNS_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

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
set changed [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# routing of the changed nets
# the router can stop on a pin of an untouched net that it finds without an access point (DRT-1231), so that
# net loses its wire too and the router starts again, at most five times
file delete -force $reports/eco_drc.rpt
set unblocked {}
while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {[llength $unblocked] == 5 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> name term]} {
        error $message
    }
    set net [[[$block findInst $name] findITerm $term] getNet]
    if {[$net getWire] eq "NULL"} {
        error $message
    }
    odb::dbWire_destroy [$net getWire]
    dict set changed [$net getName] $net
    lappend unblocked [$net getName]
}
check_antennas -report_file $reports/eco_antennas.txt
set markers [regexp -all -line {^\s*violation type:} [read_text $reports/eco_drc.rpt]]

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
write_db $::env(ECO_ODB)

# state after the repair, on the patched wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/eco.spef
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
puts $handle "moved cells       0 of [expr {[dict size $placed] - $removed - [llength $resized]}] unchanged"
puts $handle "rerouted nets     [dict size $changed]"
puts $handle "unblocked nets    [llength $unblocked] [join $unblocked]"
puts $handle "drv before        [violations $reports/eco_drv_before.txt]"
puts $handle "drv after         [violations $reports/eco_drv.txt]"
puts $handle "drc markers       $markers"
puts $handle "cells             $cells"
puts $handle [format "cell area um2     %.1f" $area]
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
