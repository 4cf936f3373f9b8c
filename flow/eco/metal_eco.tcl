set start [clock seconds]
source flow/eco_common.tcl
read_db $::env(METAL_ECO_START)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# base state
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set connections [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# the edit
# the fix script takes the spares that METAL_ECO_SPARES names and connects them to nets of the start
# database; it creates nets under ECO_PREFIX and never a cell
set eco_prefix eco_
set spare_used $::env(METAL_ECO_SPARES)
source flow/eco/fix_common.tcl
source $::env(METAL_ECO_SCRIPT)

# every cell, fill included, keeps its master, place and orientation
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend changed_cells $name
    }
}
if {[llength $changed_cells] > 0 || [llength [$block getInsts]] != [dict size $placed]} {
    error "eco: a metal-only fix changed cells ([lrange $changed_cells 0 4]), or their number"
}

# the changed nets lose their wires, and a scratch session routes them among the held wires of every other net
set changed [changed_nets $connections]
destroy_wires $changed
write_db $::env(METAL_ECO_OPEN_ODB)
write_def $::env(METAL_ECO_OPEN_DEF)
set handle [open $reports/$::env(METAL_ECO_NAME)_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

set handle [open $reports/$::env(METAL_ECO_NAME)_summary.txt w]
puts $handle "spares used       [llength $spare_used] [join $spare_used]"
foreach name $spare_used {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
        }
    }
    puts $handle "  $name [[$inst getMaster] getName] [join $pins]"
}
puts $handle "cells changed     0"
puts $handle "changed nets      [dict size $changed] [join [lsort [dict keys $changed]]]"
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
