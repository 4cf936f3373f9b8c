suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
set ::env(VIEWS_MODE) func
read_sdc flow/views/views.sdc
# the outputs' loads are set after the SPEF was read, and count only once it is read again
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

write_timing_model -library_name l2pf_$::env(VIEWS_CORNER) -cell_name l2pf $::env(VIEWS_OUT)

# the supply ports come out as plain inputs, which the level above would take for signal pins,
# so they become pg_pins on the corner's voltage
set handle [open $::env(VIEWS_OUT)]
set text [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set voltages ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    switch [$bterm getSigType] {
        POWER {set type primary_power; set level $voltage}
        GROUND {set type primary_ground; set level 0}
        default {continue}
    }
    set pattern "\n    pin\\(\"[regsub -all {\W} $name {\\&}]\"\\) \\{\[^\}\]*\\}\n"
    if {![regsub $pattern $text "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n" text]} {
        puts "views: no pin $name in $::env(VIEWS_OUT)"
        exit 1
    }
    append voltages "  voltage_map ($name, $level);\n"
}
regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1$voltages" text
set handle [open $::env(VIEWS_OUT) w]
puts -nonewline $handle $text
close $handle
