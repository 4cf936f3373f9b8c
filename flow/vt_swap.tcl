# critical paths in SLVT
# setup repair leaves LVT and RVT cells on the deepest paths of the candidate generator, so every cell on
# the worst path of each endpoint below the margin takes its SLVT twin, whose footprint is the same
proc swap_critical_vt {margin_ps rounds parasitics} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set cells [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin_ps] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base] && ![string match {*DFF*} $base] && ![string match {ICG*} $base]} {
                    dict set cells [get_full_name $cell] ${base}_ASAP7_75t_SL
                }
            }
        }
        if {[dict size $cells] == 0} {
            break
        }
        dict for {cell master} $cells {
            if {[get_lib_cells -quiet */$master] ne ""} {
                replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
                incr swapped
            }
        }
        # in an incremental global route the wires stay as they are, and the cell delays update on their own
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
        puts [format "vt swap: round %d, %d cells to SLVT, worst slack %.1f ps" $round [dict size $cells] [sta::worst_slack -max]]
    }
    return $swapped
}
