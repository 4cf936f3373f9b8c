# setup slack lost from placement to the tree stage on the tree stage's worst paths, at SS (make tree-loss)
# the first run lists the worst paths of TREE_LOSS_ODB after the tree; the second, given that list as
# TREE_LOSS_PAIRS, times the same start and end points on the placement with ideal clocks
source flow/corners.tcl
read_db $::env(TREE_LOSS_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set ::flow_scan_free 1
set pairs_file $::env(TREE_LOSS_PAIRS)
set placed [expr {[file exists $pairs_file]}]
# the tree stage times its clock wires as M5
if {!$placed} {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return $pin
    }
    return [get_ports $name]
}

# worst paths after the tree
if {!$placed} {
    set pairs {}
    foreach path [find_timing_paths -path_delay max -group_path_count $::env(TREE_LOSS_PATHS) -endpoint_path_count 1 -sort_by_slack -scenes slow] {
        lappend pairs [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set handle [open $pairs_file.new w]
    foreach pair [lrange [lsort -real -index 2 $pairs] 0 [expr {$::env(TREE_LOSS_PATHS) - 1}]] {
        puts $handle $pair
    }
    close $handle
    file rename -force $pairs_file.new $pairs_file
    exit
}

# the same points on the placement
set handle [open $pairs_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set report [open $::env(TREE_LOSS_REPORT) w]
puts $report [format "%-60s %-60s %9s %9s %9s" startpoint endpoint place_ps tree_ps loss_ps]
set total 0.0
set count 0
foreach line [lsort -real -index 2 $lines] {
    lassign $line start end tree
    set path [find_timing_paths -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] -scenes slow]
    if {![llength $path]} {
        error "tree loss: no path from $start to $end on the placement"
    }
    set place [get_property $path slack]
    set loss [expr {$place - $tree}]
    set total [expr {$total + $loss}]
    incr count
    puts $report [format "%-60s %-60s %9.1f %9.1f %9.1f" $start $end $place $tree $loss]
}
puts $report [format "mean loss %.1f ps over %d paths" [expr {$total / $count}] $count]
close $report
