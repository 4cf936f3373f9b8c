source flow/corners.tcl
source flow/eco_common.tcl
read_db $::env(METAL_ECO_ODB)
source $::env(BUILD)/tech/set_rc.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# extraction rewrites the wires that it reads, so this session writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/metal_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/metal_eco.spef
}
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_corner_slack $reports/metal_eco_slack.txt

# paths through the used spares at both corners
set pins {}
foreach name $::env(SPARE_USED) {
    lappend pins [get_pins $name/*]
}
report_checks -through [concat {*}$pins] -path_delay max -scenes slow -fields {slew cap} -digits 1 > $reports/metal_eco_paths_setup.txt
report_checks -through [concat {*}$pins] -path_delay min -scenes fast -fields {slew cap} -digits 1 > $reports/metal_eco_paths_hold.txt
# every startpoint into the registers and ports that the used spares reach, at both corners
set endpoints {}
foreach pin [concat {*}$pins] {
    if {[get_property $pin direction] eq "output"} {
        foreach endpoint [get_fanout -from $pin -flat -endpoints_only] {
            set port [get_ports -quiet [get_full_name $endpoint]]
            if {$port ne ""} {
                lappend endpoints $port
            } else {
                lappend endpoints $endpoint
            }
        }
    }
}
set handle [open $reports/metal_eco_startpoints.txt w]
puts $handle [format "%-6s %-5s %9s  %s -> %s" corner check slack_ps startpoint endpoint]
foreach corner {slow fast} {
    foreach side {max min} {
        # worst path of each startpoint and endpoint
        set worst [dict create]
        foreach path [find_timing_paths -to $endpoints -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            set slack [get_property $path slack]
            if {![dict exists $worst $ends] || $slack < [dict get $worst $ends]} {
                dict set worst $ends $slack
            }
        }
        foreach {ends slack} [lsort -real -stride 2 -index 1 $worst] {
            puts $handle [format "%-6s %-5s %9.1f  %s" $corner [dict get {max setup min hold} $side] $slack $ends]
        }
    }
}
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_eco_drv.txt

# a metal-only fix has no repair, so the stage stops on any miss through the used spares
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
puts [read_text $reports/metal_eco_slack.txt]
puts "eco: [violations $reports/metal_eco_drv.txt] slew, capacitance or fanout violations in the block"
puts [read_text $reports/metal_eco_startpoints.txt]
if {[llength $misses] > 0} {
    error "eco: paths through the used spares miss timing ([join $misses {, }])"
}

set handle [open $::env(METAL_ECO_TIMING) w]
puts $handle "no path through the used spares misses at either corner"
puts -nonewline $handle [read_text $reports/metal_eco_slack.txt]
close $handle
