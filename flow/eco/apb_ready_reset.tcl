# apb_ready held low at the port while the synchronized APB reset is asserted
# rtl/apb_regs.sv, apb outputs:
#     assign apb_ready = ready & ~apb_reset;
# the base drives the port buffer from the ready register's QN through an inverter, and apb_reset is the QN of
# the reset synchronizer's last stage, so one spare NOR2 of those two nets gives the gated port:
#     port buffer A = NOR2(ready register QN, apb_reset_n_sync QN)
# the inverter keeps its other load, so every register sees the ungated ready as before

# base cells and nets
set ready_register [expect_inst {apb_ready$_SDFF_PN0_} SDFHx1_ASAP7_75t_L]
set ready_n [pin_net $ready_register QN]
set last_stage [expect_inst {apb_reset_n_sync$_DFF_P_} SDFHx1_ASAP7_75t_L]
set apb_reset [pin_net $last_stage QN]

# the last stage must take its D from the first stage alone, since the gate may read only the last
set first_net [pin_net $last_stage D]
set first_driver [driver_of $first_net]
while {[string match {INV*} [[$first_driver getMaster] getName]] || [string match {BUF*} [[$first_driver getMaster] getName]]} {
    set first_driver [driver_of [pin_net $first_driver A]]
}
if {[$first_driver getName] ne {u_apb_reset_sync.first$_DFF_P_}} {
    error "eco: [$last_stage getName]/D comes from [$first_driver getName], not from the first stage"
}

# the port buffer, and the inverter of the ready register's QN ahead of it
set port [[ord::get_db_block] findBTerm apb_ready]
set port_net [$port getNet]
set port_buffer [driver_of $port_net]
if {![string match {BUF*} [[$port_buffer getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
    error "eco: apb_ready is not driven by a port buffer alone"
}
set ready_net [pin_net $port_buffer A]
set inverter [driver_of $ready_net]
if {![string match {INV*} [[$inverter getMaster] getName]] || [pin_net $inverter A] ne $ready_n} {
    error "eco: [$ready_net getName] is not the inverse of the ready register's QN [$ready_n getName]"
}

# the spare, still free
set gate [free_spare $spare_used NOR2x1_ASAP7_75t_L]

# the edit
# the spare and its tie net are dont_touch, which stops any reconnection, so the mark comes off while the
# pins move and back on the spare after, where it keeps later repairs off the fix
set tie_nets [lsort -unique [list [pin_net $gate A] [pin_net $gate B]]]
$gate setDoNotTouch 0
foreach net $tie_nets {
    $net setDoNotTouch 0
}
set gated [odb::dbNet_create [ord::get_db_block] ${eco_prefix}apb_ready_gated]
foreach pin {A B} {
    [$gate findITerm $pin] disconnect
}
[$gate findITerm A] connect $ready_n
[$gate findITerm B] connect $apb_reset
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $gated
[$gate findITerm Y] connect $gated
$gate setDoNotTouch 1
foreach net $tie_nets {
    $net setDoNotTouch 1
}
