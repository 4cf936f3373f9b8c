source flow/common.tcl
read_db $::env(PDN_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)

# constraints
set ::flow_scan_free 1
read_sdc $::env(FLOW_SDC)
check_setup -verbose > $reports/place_check_setup.txt

# cells the repairs may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL* TAPCELL* FILLER* DECAP* TIE*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# synthesis buffers
# the resizer buffers by placement, so the fanout buffers that abc inserted blind are taken out first
remove_buffers

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $reports/place_global_wns.txt

# ties, port buffers and electrical repair
# synthesis leaves a single tie cell for each constant value, so each load gets a tie cell of its own nearby
repair_tie_fanout [get_full_name [get_lib_pins */TIELOx1_ASAP7_75t_L/L]]
repair_tie_fanout [get_full_name [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]]
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement

# setup repair at the slow corner
# the landing checks stop at the placed design's constraints and floorplan, so they leave the repairs out
set repair [expr {$::env(PLACE_REPAIR_TIMING) != 0}]
if {$repair} {
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100
}

# legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# setup repair on the legal positions
if {$repair} {
    repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100
    detailed_placement
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
report_worst_slack -max > $reports/place_wns.txt
report_tns > $reports/place_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 > $reports/place_endpoints.txt

# threshold voltage mix
set flavours [dict create L 0 R 0 SL 0]
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr flavours $flavour
        incr logic_cells
    }
}
set handle [open $reports/place_vt.txt w]
dict for {flavour count} $flavours {
    puts $handle [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
close $handle

# worst path of each unit
# the netlist is flat, so a unit is the first part of an endpoint's instance name
set handle [open $reports/place_endpoints.txt]
set worst [dict create]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint cell required arrival slack]} {
        continue
    }
    set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : ($cell in {input output} ? "ports" : "top")}]
    dict update worst $unit entry {
        if {![info exists entry]} {
            set entry [list $endpoint $slack 0 0.0]
        }
        lassign $entry name least count total
        if {$slack < $least} {
            set name $endpoint
            set least $slack
        }
        if {$slack < 0} {
            incr count
            set total [expr {$total + $slack}]
        }
        set entry [list $name $least $count $total]
    }
}
close $handle

set table [open $reports/place_units.txt w]
puts $table [format "%-24s %10s %10s %8s  %s" unit wns_ps tns_ps failing endpoint]
dict for {unit entry} $worst {
    lassign $entry endpoint slack count total
    puts $table [format "%-24s %10.1f %10.1f %8d  %s" $unit $slack $total $count $endpoint]
}
close $table
set paths [open $reports/place_unit_paths.txt w]
close $paths
dict for {unit entry} $worst {
    report_checks -path_delay max -to [lindex $entry 0] -fields {slew cap fanout} -digits 1 >> $reports/place_unit_paths.txt
}

write_db $::env(PLACE_ODB)
