# each register group's mean clock arrival at the end of the tree stage against its mean at the balance
# (cts_groups.txt), at SS, with the clock wires timed as M5 or, with GROUP_SHIFT_WIRE=platform, as the
# platform's clock wire (make group-shift)
source flow/corners.tcl
read_db $::env(CTS_ODB)
source $::env(BUILD)/tech/set_rc.tcl
if {$::env(GROUP_SHIFT_WIRE) ne "platform"} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# balance
set balance [dict create]
set handle [open $::env(REPORTS)/cts_groups.txt]
gets $handle
while {[gets $handle line] >= 0} {
    lassign $line clock net sinks mean
    dict set balance $net $mean
}
close $handle

# end of the stage
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {$arrival eq "" || [string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        || [string match $::env(SPARE_PREFIX)* [get_full_name $cell]]} {
        continue
    }
    dict lappend arrivals [get_full_name [get_nets -of_objects $pin]] $arrival
}
set rows {}
set new 0
dict for {net values} $arrivals {
    if {![dict exists $balance $net]} {
        incr new
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend rows [list $net [llength $values] [dict get $balance $net] $mean [expr {$mean - [dict get $balance $net]}]]
}
set rows [lsort -real -index 4 $rows]
set shifts [lmap row $rows {lindex $row 4}]

set report [open $::env(REPORTS)/group_shift_$::env(GROUP_SHIFT_WIRE).txt w]
puts $report [format "%-64s %6s %10s %10s %9s" group sinks balance_ps end_ps shift_ps]
foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
    puts $report [format "%-64s %6d %10.1f %10.1f %9.2f" {*}$row]
}
puts $report [format "%d groups, %d new after the balance, shift %.2f to %.2f ps, mean %.2f ps" [llength $rows] $new \
    [lindex $shifts 0] [lindex $shifts end] [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]]
close $report
