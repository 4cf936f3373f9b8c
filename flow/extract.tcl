source flow/corners.tcl
read_db $::env(ROUTE_ODB)
source $::env(BUILD)/tech/set_rc.tcl

# extraction rewrites the wires that it reads, so it runs in a session that writes no database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_SPEF)
