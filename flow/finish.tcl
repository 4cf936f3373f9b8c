set start [clock seconds]
source flow/corners.tcl
read_db $::env(ECO_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)

# fill
# plain fillers carry only the rails, so they go in after routing, while decap cells would block pin access on M1
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of every cell, fill and taps included
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# database, DEF and netlists
# the views are written before extraction, which drops the router's patches
write_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(FINAL_VERILOG)
write_verilog -include_pwr_gnd $::env(FINAL_PHYSICAL_VERILOG)

# parasitics
# the kit has one set of extraction rules, and each corner reads the result on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FINAL_SPEF)
}

set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# reports
report_corner_slack $reports/final_slack.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner > $reports/final_latency_$corner.txt
    report_clock_skew -setup -scenes $corner > $reports/final_skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_paths_hold.txt

lassign [logic_cells] cells area
set handle [open $reports/final_summary.txt w]
puts $handle "cells             $cells"
puts $handle [format "cell area um2     %.1f" $area]
puts $handle "parasitics        extracted with OpenRCX"
puts $handle "runtime s         [expr {[clock seconds] - $start}]"
close $handle
