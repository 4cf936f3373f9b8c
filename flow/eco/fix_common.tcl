proc expect_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: no $master $name in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

# the fix's one spare, with its output open and its inputs tied low
proc free_spare {spares master} {
    if {[llength $spares] != 1} {
        error "eco: the fix takes one spare $master, [llength $spares] are named"
    }
    set gate [expect_inst [lindex $spares 0] $master]
    if {[[$gate findITerm Y] getNet] ne "NULL"} {
        error "eco: [$gate getName]/Y is in use"
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [driver_of [pin_net $gate [[$iterm getMTerm] getName]]]
            if {![string match TIELO* [[$tie getMaster] getName]]} {
                error "eco: [$gate getName]/[[$iterm getMTerm] getName] is not on a tie net"
            }
        }
    }
    return $gate
}
