# scan enable tree
# scan_en reaches every scan flop and every clock gate clone, so the placement's fanout buffering is taken out
# and the net is rebuilt by location: leaf buffers over groups of nearby SE pins, then levels of stronger
# buffers over groups of those, up to the port buffer
set enable_port_net [[$block findBTerm scan_en] getNet]
set port_buffers {}
foreach iterm [$enable_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend port_buffers [$iterm getInst]
    }
}
if {[llength $port_buffers] != 1 || ![string match BUF* [[[lindex $port_buffers 0] getMaster] getName]]} {
    error "scan enable: scan_en has no single port buffer"
}
set enable_root [[[lindex $port_buffers 0] findITerm Y] getNet]

# loads below the port buffer, through the placement's buffers
set enable_loads {}
set enable_buffers {}
set pending [list $enable_root]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend enable_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lappend enable_loads $iterm
        }
    }
}
foreach inst $enable_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $enable_loads {
    $iterm disconnect
}

# levels of buffers, leaves first, each placed at the centre of what it drives
set level 0
set drivers $enable_loads
while {[llength $drivers] > $::env(SCAN_ENABLE_FANOUT)} {
    set buffer_master [[ord::get_db] findMaster [expr {$level == 0 ? $::env(SCAN_ENABLE_LEAF_BUFFER) : $::env(SCAN_ENABLE_BUFFER)}]]
    set next {}
    set index 0
    foreach group [split_sinks $drivers $::env(SCAN_ENABLE_FANOUT)] {
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lassign [centroid $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr index
    }
    puts "scan enable: level $level, $index buffers over [llength $drivers] pins"
    set drivers $next
    incr level
}
foreach iterm $drivers {
    $iterm connect $enable_root
}
puts "scan enable: [llength $enable_buffers] placement buffers replaced, [llength $enable_loads] SE pins"
