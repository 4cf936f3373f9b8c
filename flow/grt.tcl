set start [clock seconds]
source flow/corners.tcl
read_db $::env(CTS_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)

set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG* DHL* DLL* TAPCELL* FILLER* DECAP* TIE*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity left to the detailed router on each layer
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $reports/grt_pre_repair_slack.txt

# repair on the routed wires
global_route -start_incremental
fix_clock_network 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns $::env(SETUP_REPAIR_TNS_PERCENT) -max_passes $::env(SETUP_REPAIR_PASSES) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -verbose
source flow/vt_swap.tcl
swap_critical_vt $::env(VT_SWAP_MARGIN_PS) 3 ""
set instances [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $instances}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
fix_clock_network 0
global_connect

# antennas
check_antennas -report_file $reports/grt_antennas.txt

# reports
estimate_parasitics -global_routing
report_corner_slack $reports/grt_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_paths_hold.txt

lassign [logic_cells] cells area
set handle [open $reports/grt_summary.txt w]
puts $handle "cells             $cells"
puts $handle "hold buffers      $hold_buffers"
puts $handle [format "cell area um2     %.1f" $area]
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle

write_db $::env(GRT_ODB)
