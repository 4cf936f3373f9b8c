set start [clock seconds]
source flow/corners.tcl
source flow/eco_common.tcl
read_db $::env(BASE_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# base state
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

# fill leaves the rows, so that the new cells find free sites; each filler comes back under its own name
# and place unless a new cell covers it
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}

# the edit
# the script creates its cells and nets under ECO_PREFIX, places each new cell among the cells that it
# connects to, and lists in eco_removed the cells that it replaces
set eco_prefix eco_
set eco_removed {}
source $::env(ECO_SCRIPT)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        lappend added $inst
    }
}
foreach name $eco_removed {
    if {[dict exists $placed $name] && [$block findInst $name] ne "NULL"} {
        error "eco: $name is listed as replaced but is still in the block"
    }
}

# new cells into free sites near their first place, every base cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wanted [dict create]
foreach inst $added {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set displacement {}
foreach inst $added {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend displacement [format "%s:%s:%.2f" [$inst getName] [[$inst getMaster] getName] [expr {double(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
}

# the x spans of a box that the new cells take
proc taken_spans {x y x2 y2 cells} {
    set spans {}
    foreach inst $cells {
        set cell [$inst getBBox]
        if {$x < [$cell xMax] && [$cell xMin] < $x2 && $y < [$cell yMax] && [$cell yMin] < $y2} {
            lappend spans [list [expr {max($x, [$cell xMin])}] [expr {min($x2, [$cell xMax])}]]
        }
    }
    return $spans
}

# fill back, except where a new cell stands; the sites of a covered filler or a replaced cell that no new
# cell takes get fill of the same threshold voltage under the ECO prefix
set freed {}
foreach name $eco_removed {
    lassign [dict get $placed $name] master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    lappend freed [list $x $y $x2 $y2 $master_name $orient [taken_spans $x $y $x2 $y2 $added]]
}
set covered {}
foreach filler $fillers {
    lassign $filler name master x y orient status
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set spans [taken_spans $x $y $x2 $y2 $added]
    if {$spans ne ""} {
        lappend covered $name
        lappend freed [list $x $y $x2 $y2 [$master getName] $orient $spans]
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
set fill_added 0
foreach box $freed {
    lassign $box x y x2 y2 master_name orient spans
    regexp {_ASAP7_75t_(.*)$} $master_name -> vt
    set double [[ord::get_db] findMaster FILLER_ASAP7_75t_$vt]
    set single [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
    set free_x $x
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $x2 $x2]]] {
        lassign $span used_from used_to
        while {$free_x < $used_from} {
            set piece [expr {$used_from - $free_x >= [$double getWidth] ? $double : $single}]
            set inst [odb::dbInst_create $block $piece ${eco_prefix}fill_$fill_added]
            $inst setOrient $orient
            $inst setLocation $free_x $y
            $inst setPlacementStatus PLACED
            incr fill_added
            set free_x [expr {$free_x + [$piece getWidth]}]
        }
        set free_x [expr {max($free_x, $used_to)}]
    }
}
global_connect
check_placement -verbose

# routing
# the block is routed globally again, because an incremental route stops where a removed cell's pin lies off
# the merged routes (GRT-0703); only the nets that lose their wires below are routed in detail
global_route -congestion_report_file $reports/logic_eco_congestion.rpt
set changed [changed_nets $connections]
destroy_wires $changed
set markers [route_changed_nets $reports/logic_eco_drc.rpt $reports/logic_eco_antennas.txt]

# every base cell but the replaced ones and the covered fill keeps its master and place
set shifted {}
set missing {}
dict for {name state} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $eco_removed && $name ni $covered} {
            lappend missing $name
        }
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
        lappend shifted $name
    }
}
if {[llength $shifted] > 0 || [llength $missing] > 0} {
    error "eco: [llength $shifted] base cells moved or changed ([lrange $shifted 0 4]) and [llength $missing] are gone ([lrange $missing 0 4])"
}

write_db $::env(LOGIC_ECO_ODB)

set handle [open $reports/logic_eco_summary.txt w]
puts $handle "added cells       [expr {[llength $added]}] and $fill_added fillers"
foreach entry $displacement {
    lassign [split $entry :] name master distance
    puts $handle [format "  %-40s %-22s moved %5.2f um by legalization" $name $master $distance]
}
puts $handle "replaced cells    [llength $eco_removed] [join $eco_removed]"
puts $handle "covered fillers   [llength $covered] [join $covered]"
puts $handle "moved base cells  0"
puts $handle "rerouted nets     [dict size $changed] [join [dict keys $changed]]"
puts $handle "drc markers       $markers"
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
