set_thread_count $::env(THREADS)
read_db $::env(FLOORPLAN_ODB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M7 straps are the block's supply pins along their whole length, since the level above feeds power on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(GRID_M6_WIDTH) -spacing 0.096 -pitch $::env(GRID_M6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $::env(GRID_M7_WIDTH) -spacing 0.096 -pitch $::env(GRID_M7_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart, below the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros
# their supply pins are M4 bars inside the outline, reached by the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PDN_ODB)
