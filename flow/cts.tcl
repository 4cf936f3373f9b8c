set start [clock seconds]
# flow/cts.py reads the libraries and the database and sets the tree builder's branch limit first
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# clock wire estimate
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL* TAPCELL* FILLER* DECAP* TIE*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
lassign [logic_cells] cells_before area_before

# clock gates in the tree's flavour
# synthesis maps them to RVT, whose enable setup is 17 ps longer than LVT's at the slow corner
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+_ASAP7_75t)_R$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_L]
    }
}

# clock gate clones
# a gate above many registers sits a subtree ahead of them, and its enable is timed against that earlier clock,
# so each gate is split by location into clones of at most CTS_GATE_FANOUT registers within a box of
# CTS_GATE_SPAN_UM half perimeter, placed among them and sized to drive them without a tree of their own
proc split_sinks {sinks limit {span 0}} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs [list $iterm $x]
        lappend ys [list $iterm $y]
    }
    set xs [lsort -integer -index 1 $xs]
    set ys [lsort -integer -index 1 $ys]
    set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $sinks] <= $limit && ($span == 0 || [llength $sinks] == 1 || $width + $height <= $span * $dbu)} {
        return [list $sinks]
    }
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set half [expr {[llength $sorted] / 2}]
    set lower {}
    set upper {}
    foreach pair [lrange $sorted 0 [expr {$half - 1}]] {
        lappend lower [lindex $pair 0]
    }
    foreach pair [lrange $sorted $half end] {
        lappend upper [lindex $pair 0]
    }
    return [concat [split_sinks $lower $limit $span] [split_sinks $upper $limit $span]]
}

# the small gate only for a few registers close together
proc gate_master {group} {
    set xs {}
    set ys {}
    foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $group] > $::env(CTS_GATE_SMALL_SINKS) || $span > $::env(CTS_GATE_SMALL_SPAN_UM)} {
        return [[ord::get_db] findMaster $::env(CTS_GATE_LARGE)]
    }
    return [[ord::get_db] findMaster $::env(CTS_GATE_SMALL)]
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [split_sinks $sinks $::env(CTS_GATE_FANOUT) $::env(CTS_GATE_SPAN_UM)]
    $gate swapMaster [gate_master [lindex $groups 0]]
    lassign [centroid [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [gate_master $group] [$gate getName]_clone$index]
        set net [odb::dbNet_create $block [$gated getName]_clone$index]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "cts: [llength $gates] clock gates, $clones clones"

source flow/scan_enable.tcl

# macro clock pins
# the tree builder puts macros on a tree of their own, which leaves them clocked well before their registers,
# so their pins are taken off the clock here and joined to the register tree's leaves once it is built
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq "clk"} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# tree
# only the two port clocks get a tree, since a tree below a clock gate put three buffer levels between the
# gate and its 16 registers, and the gate then saw the clock 150 ps ahead of them
# the builder puts the gate copies, as cells that are not registers, on a tree of their own that parts from the
# registers' tree at the port, which left no common path between gated and free registers, so the insertion
# delay split is turned off and the gates join the registers as sinks of one tree
set roots {}
foreach port {clk apb_clk} {
    lappend roots [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -clk_nets $roots

# macro leaves
# each macro gets a buffer of its own beside its clock pins, fed from a net of the register tree near it:
# the net that feeds the nearest leaf buffer, or CTS_MACRO_LEVELS nets above it, since a bank's read paths
# into the candidate generator want the bank clocked ahead of the registers
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
        lappend leaves $inst
    }
}
set macros [dict create]
foreach iterm $macro_pins {
    dict lappend macros [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macros {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $shortest} {
            set nearest $leaf
            set shortest $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
        set upstream ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
                set upstream [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$upstream eq ""} {
            break
        }
        set feed $upstream
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$macro getName] on clkbuf_macro_$index, fed from [$feed getName]"
    incr index
}

# legal positions for the tree
detailed_placement
estimate_parasitics -placement

# register groups of a clock, by the net on their clock pins (a leaf buffer's, a clock gate's or a delay
# buffer's), with the registers' pins and slow arrivals; macros are left out, since their place in the tree is chosen
proc clock_groups {clock} {
    set groups {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_cells -of_objects $pin]
        if {$arrival eq "" || [string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        dict lappend groups $net [list $pin $arrival]
    }
    return $groups
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# balance
# the tree's last stage spreads the leaves, and a clock gate copy adds its own delay below its leaf, so every
# group that arrives more than CTS_BALANCE_TOLERANCE_PS before a percentile of its clock's register arrivals
# gets one delay buffer a round, and the arrivals are timed again before the next round
# a group that shares its net with other clock loads is split off behind the new buffer; a group that has the
# net to itself gets the buffer ahead of its driver's clock input
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set delay_buffers 0
set targets [dict create]
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set inserted 0
    foreach clock {clk apb_clk} {
        set groups [clock_groups $clock]
        set arrivals {}
        dict for {net members} $groups {
            foreach member $members {
                lappend arrivals [lindex $member 1]
            }
        }
        set arrivals [lsort -real $arrivals]
        if {[llength $arrivals] == 0} {
            continue
        }
        if {![dict exists $targets $clock]} {
            dict set targets $clock [lindex $arrivals [expr {int(([llength $arrivals] - 1) * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]]
        }
        set target [dict get $targets $clock]
        dict for {net members} $groups {
            set pins [lmap member $members {lindex $member 0}]
            if {[mean [lmap member $members {lindex $member 1}]] >= $target - $::env(CTS_BALANCE_TOLERANCE_PS)} {
                continue
            }
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} {
                continue
            }
            set loads [get_pins -of_objects $net -filter "direction==input"]
            if {[llength $loads] == [llength $pins]} {
                set input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "name==CLK"]
                if {$input eq ""} {
                    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
                }
                set load_pins $input
            } else {
                set load_pins $pins
            }
            set x 0
            set y 0
            foreach pin $load_pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set location [list [expr {double($x) / [llength $load_pins] / $dbu}] [expr {double($y) / [llength $load_pins] / $dbu}]]
            insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $load_pins -location $location \
                -buffer_name clkbuf_delay -net_name clknet_delay
            incr inserted
        }
        puts [format "cts: round %d, %s balanced to %.1f ps" $round $clock $target]
    }
    incr delay_buffers $inserted
    detailed_placement
    estimate_parasitics -placement
    if {$inserted == 0} {
        break
    }
}
puts "cts: $delay_buffers delay buffers ahead of leaves, clock gates and register groups"

# scan order by clock driver
# the hold repair buffered shift steps between two leaf buffers or gate copies, where the common path ends high
# in the tree, so the chains are stitched again with each driver's flops in a row before any repair
# in the chain's 2-opt a step across two drivers counts as 20 um of wire, which left 1,101 crossings against
# the 1,085 that the driver groups allow at fewest (1.5% above)
source flow/scan_order.tcl
lassign [reorder_scan_chains $reports/cts_scan_chains.txt 20] crossings_before crossings_after
estimate_parasitics -placement

set handle [open $reports/cts_groups.txt w]
puts $handle [format "%-8s %-64s %6s %8s %8s %8s" clock net sinks mean_ps min_ps max_ps]
foreach clock {clk apb_clk} {
    dict for {net members} [clock_groups $clock] {
        set arrivals [lmap member $members {lindex $member 1}]
        puts $handle [format "%-8s %-64s %6d %8.1f %8.1f %8.1f" $clock [get_full_name $net] [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
close $handle

# propagated clocks
# the port budgets count from the registers' mean arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_corner_slack $reports/cts_pre_repair_slack.txt

# clock network out of the repairs
# the gates stay free, because the repairs buffer their enables, and no ICG is on their cell list
puts "cts: [fix_clock_network 1] clock network cells kept out of the repairs"

# setup and hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns $::env(SETUP_REPAIR_TNS_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
source flow/vt_swap.tcl
set vt_swaps [swap_critical_vt $::env(VT_SWAP_MARGIN_PS) 3 -placement]
set instances [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set hold_buffers [expr {[llength [$block getInsts]] - $instances}]
detailed_placement
check_placement -verbose
fix_clock_network 0
global_connect
estimate_parasitics -placement

# reports
report_corner_slack $reports/cts_slack.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/cts_latency_$corner.txt
    report_clock_skew -setup -scenes $corner > $reports/cts_skew_$corner.txt
}
report_port_registers $reports/cts_port_registers.txt $::env(PORT_REGISTER_OFFSET_PS)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths_hold.txt

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        incr clock_buffers
    }
}
lassign [logic_cells] cells area
set handle [open $reports/cts_summary.txt w]
puts $handle "clock buffers     $clock_buffers"
puts $handle "delay buffers     $delay_buffers"
puts $handle "cells to SLVT     $vt_swaps"
puts $handle "hold buffers      $hold_buffers"
puts $handle "scan crossings    $crossings_before -> $crossings_after"
puts $handle "cells             $cells_before -> $cells"
puts $handle [format "cell area um2     %.1f -> %.1f" $area_before $area]
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle

write_db $::env(CTS_ODB)
