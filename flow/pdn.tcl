set_thread_count $::env(THREADS)
read_db $::env(FLOORPLAN_ODB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(GRID_M6_WIDTH) -spacing 0.096 -pitch $::env(GRID_M6_PITCH) -offset 0.5
# the M7 straps run to the die edges, where the first VDD pin (south) and VSS pin (north) of each strap sit
add_pdn_stripe -grid core -layer M7 -width $::env(GRID_M7_WIDTH) -spacing 0.096 -pitch $::env(GRID_M7_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart, below the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros
# their supply pins are M4 bars inside the outline, which the core's M5 straps cross only once or twice, so the
# macros get denser M5 straps of their own, starting 0.576 um inside the outline to keep the signal pins there free
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_MACRO_M5_PITCH) -offset 0.576
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -dont_add_pins

# supply pins
# the level above feeds each M7 strap at pins a feed pitch apart, VDD counted from the south die
# edge and VSS from the north edge, so that the two sets interleave
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $::env(GRID_FEED_PITCH_UM)]
set length [ord::microns_to_dbu $::env(GRID_PIN_LENGTH_UM)]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    if {$port eq "NULL"} {
        error "$name already has a block pin"
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    $port setSpecial

    set straps 0
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set feeds 0
            for {set step 0} {$step * $pitch <= [$die dy]} {incr step} {
                if {$name eq "VDD"} {
                    set center [expr {[$die yMin] + $step * $pitch}]
                } else {
                    set center [expr {[$die yMax] - $step * $pitch}]
                }
                set low [expr {max([$box yMin], $center - $length / 2)}]
                set high [expr {min([$box yMax], $low + $length)}]
                set low [expr {$high - $length}]
                if {$center < [$box yMin] || $center > [$box yMax] || $low < [$box yMin]} {
                    continue
                }
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $low [$box xMax] $high
                $pin setPlacementStatus FIRM
                incr feeds
            }
            if {$feeds == 0} {
                error "the $name strap at x [ord::dbu_to_microns [$box xMin]] um, y [ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$box yMax]] um holds no feed"
            }
            incr straps
            incr count $feeds
        }
    }
    if {$straps == 0} {
        error "$name has no M7 strap"
    }
    puts "$name: $count pins on $straps M7 straps"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PDN_ODB)
