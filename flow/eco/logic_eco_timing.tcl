source flow/corners.tcl
source flow/eco_common.tcl
read_db $::env(LOGIC_ECO_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# extraction rewrites the wires that it reads, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/logic_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/logic_eco.spef
}
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_corner_slack $reports/logic_eco_slack.txt

# paths through the new cells at both corners
set pins {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] && ![string match eco_fill_* [$inst getName]]} {
        lappend pins [get_pins [$inst getName]/*]
    }
}
report_checks -through [concat {*}$pins] -path_delay max -scenes slow -fields {slew cap} -digits 1 > $reports/logic_eco_paths_setup.txt
report_checks -through [concat {*}$pins] -path_delay min -scenes fast -fields {slew cap} -digits 1 > $reports/logic_eco_paths_hold.txt
# every startpoint into the registers that the new cells feed, at both corners
set endpoints {}
foreach pin [concat {*}$pins] {
    if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $load] ref_name]]} {
                lappend endpoints $load
            }
        }
    }
}
set handle [open $reports/logic_eco_startpoints.txt w]
puts $handle [format "%-6s %-5s %9s  %s -> %s" corner check slack_ps startpoint endpoint]
foreach corner {slow fast} {
    foreach side {max min} {
        foreach path [find_timing_paths -to $endpoints -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            puts $handle [format "%-6s %-5s %9.1f  %s -> %s" $corner [dict get {max setup min hold} $side] [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/logic_eco_drv.txt

# the new cells need the repair only if a path through them misses; the stage stops then
set through [concat {*}$pins]
set misses {}
foreach corner {slow fast} {
    foreach side {max min} {
        foreach path [find_timing_paths -through $through -path_delay $side -scenes $corner -group_path_count 10] {
            set slack [get_property $path slack]
            if {$slack < 0} {
                lappend misses [format "%s %s %.1f ps at %s" $corner $side $slack [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}
puts [read_text $reports/logic_eco_slack.txt]
puts "eco: [violations $reports/logic_eco_drv.txt] slew, capacitance or fanout violations in the block"
puts [read_text $reports/logic_eco_startpoints.txt]
if {[llength $misses] > 0} {
    error "eco: paths through the new cells miss timing ([join $misses {, }])"
}

set handle [open $::env(LOGIC_ECO_TIMING) w]
puts $handle "no path through the new cells misses at either corner"
puts -nonewline $handle [read_text $reports/logic_eco_slack.txt]
close $handle
