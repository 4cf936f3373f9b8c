# threshold voltage swaps on the extracted patched block
# the repair of the ECO stage times the nets that it changes on Steiner estimates, which have read 10 to
# 16 ps above the extraction on the worst paths, so a few setup misses can remain once the patch is routed;
# the SLVT twin of a cell has the same footprint and pins, so a swap leaves every wire and the extraction as
# they were, and the misses are timed on the extracted parasitics alone
set start [clock seconds]
source flow/corners.tcl
read_db $::env(ECO_PATCH_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set target $::env(ECO_VT_SETUP_TARGET_PS)
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# a swap's pins keep their names, and the parasitics are read again after every change, so that no net is
# timed without its extracted wires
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

proc worst_hold {} {
    return [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
}

# a swap may take hold slack down to the floor, or to the block's worst hold before the swaps where that is lower
set floor [expr {min([worst_hold], $::env(ECO_VT_HOLD_FLOOR_PS))}]
puts [format "eco vt: setup %.1f ps, hold %.1f ps, hold floor %.1f ps" [sta::worst_slack -max] [worst_hold] $floor]

# cells on a path that are not SLVT yet; registers count, since their twins keep their pins too, and clock
# gates never lie on a data path
proc slower_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] && [get_lib_cells -quiet */${base}_ASAP7_75t_SL] ne ""} {
            dict set cells [get_full_name $cell] [list $master ${base}_ASAP7_75t_SL]
        }
    }
    return $cells
}

proc swap {cell master} {
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
}

set swapped [dict create]
set refused [dict create]
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
    set trial [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        dict for {cell masters} [slower_cells $path] {
            if {![dict exists $refused $cell]} {
                dict set trial $cell $masters
            }
        }
    }
    if {[dict size $trial] == 0} {
        break
    }
    dict for {cell masters} $trial {
        swap $cell [lindex $masters 1]
    }
    read_parasitics
    # a swapped cell on a path that falls below the hold floor takes its old cell back, and is not tried again
    while {[worst_hold] < $floor} {
        set back {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $floor] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $trial $cell] && $cell ni $back} {
                    lappend back $cell
                }
            }
        }
        if {[llength $back] == 0} {
            error "eco vt: hold [worst_hold] ps lies below the floor of $floor ps on paths without a swapped cell"
        }
        foreach cell $back {
            swap $cell [lindex [dict get $trial $cell] 0]
            dict unset trial $cell
            dict set refused $cell 1
        }
        read_parasitics
    }
    dict for {cell masters} $trial {
        dict set swapped $cell $masters
        dict set refused $cell 1
    }
    puts [format "eco vt: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round [dict size $trial] [sta::worst_slack -max] [worst_hold]]
    if {[dict size $trial] == 0} {
        break
    }
}

# every cell keeps its place, and only the swapped cells change their master
if {[llength [$block getInsts]] != [dict size $placed]} {
    error "eco vt: the block holds [llength [$block getInsts]] cells, not [dict size $placed]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 1] : [lindex [dict get $placed $name] 0]}]
    if {[list $master {*}[$inst getLocation] [$inst getOrient]] ne [list $master {*}[lrange [dict get $placed $name] 1 end]]
        || [[$inst getMaster] getName] ne $master} {
        error "eco vt: $name changed beyond its swap"
    }
}

write_db $::env(ECO_ODB)

report_corner_slack $reports/eco_vt_after.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_vt_paths_setup.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_vt_paths_hold.txt
set handle [open $reports/eco_vt.txt w]
puts $handle "before, on the extracted patched block"
puts -nonewline $handle [read [set in [open $reports/eco_vt_before.txt]]][close $in]
puts $handle "\nafter the swaps, on the same extraction"
puts -nonewline $handle [read [set in [open $reports/eco_vt_after.txt]]][close $in]
puts $handle "\ncells to SLVT     [dict size $swapped]"
dict for {cell masters} $swapped {
    puts $handle "  $cell [lindex $masters 0] -> [lindex $masters 1]"
}
puts $handle "refused for hold  [expr {[dict size $refused] - [dict size $swapped]}]"
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
