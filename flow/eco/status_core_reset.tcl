# STATUS.config_busy read as 1 whenever STATUS.core_reset is
# rtl/apb_regs.sv, register read data:
#     register_data[1] = core_in_reset | config_pending | send_pending;
# the base forms the inverse of the STATUS bit in an AO21 of the read data mux, A1 on the QN of send_pending
# and A2 on an XNOR of the QNs of config_request and config_ack, so one spare AND2 puts the QN of
# core_in_reset beside send_pending's:
#     AO21 A1 = AND2(send_pending QN, core_in_reset QN)
# the QN nets keep every other load, so the transfer handshake and the write decision see them as before

# buffers and inverters back to the net that a register or port drives
proc source_net {net} {
    set inverted 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName] kind]} {
            break
        }
        if {$kind eq "INV"} {
            set inverted [expr {!$inverted}]
        }
        set net [pin_net $driver A]
    }
    return [list $net $inverted]
}

# base cells and nets
set send_register [expect_inst {u_apb_regs.send_pending$_SDFF_PP1_} SDFHx1_ASAP7_75t_L]
set send_n [pin_net $send_register QN]
set reset_register [expect_inst {u_apb_regs.core_in_reset$_DFF_P_} SDFHx1_ASAP7_75t_L]
set core_reset_n [pin_net $reset_register QN]
set request_n [pin_net [expect_inst {u_apb_regs.config_request$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L] QN]
set ack_n [pin_net [expect_inst {u_apb_regs.config_ack$_DFF_P_} SDFHx1_ASAP7_75t_L] QN]
set data_register [expect_inst {apb_rdata\[1\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L]

# the fan-in cone of the read data register, down to registers and ports
set cone {}
set seen [dict create]
set frontier [list [pin_net $data_register D]]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]] || [llength [$net getBTerms]] > 0} {
        continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend cone $iterm
            lappend frontier [$iterm getNet]
        }
    }
}

# the one input of the cone that takes send_pending's QN, on the true side of the buffers
set taps {}
foreach iterm $cone {
    lassign [source_net [$iterm getNet]] net inverted
    if {$net eq $send_n && !$inverted && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend taps $iterm
    }
}
if {[llength $taps] != 1} {
    error "eco: the read data cone of apb_rdata\[1\] takes send_pending's QN at [llength $taps] inputs, not one"
}
set tap [lindex $taps 0]
set term [$tap getInst]
set tap_pin [[$tap getMTerm] getName]
if {![string match {AO21x*} [[$term getMaster] getName]] || $tap_pin ni {A1 A2}} {
    error "eco: send_pending's QN enters the read data at [$term getName]/$tap_pin ([[$term getMaster] getName]), not an AO21 product"
}

# the other input of the product must be the inverse of config_pending, so that the product is the inverse
# of the STATUS bit
set other [pin_net $term [dict get {A1 A2 A2 A1} $tap_pin]]
set xnor [driver_of $other]
if {![string match {XNOR2x*} [[$xnor getMaster] getName]]} {
    error "eco: [$term getName] takes [$other getName] beside send_pending, not an XNOR of the handshake toggles"
}
set toggles [lsort [list [lindex [source_net [pin_net $xnor A]] 0] [lindex [source_net [pin_net $xnor B]] 0]]]
if {$toggles ne [lsort [list $request_n $ack_n]]} {
    error "eco: [$xnor getName] does not compare the QNs of config_request and config_ack"
}
foreach pin {A B} {
    if {[lindex [source_net [pin_net $xnor $pin]] 1]} {
        error "eco: [$xnor getName]/$pin is inverted on the way from its register"
    }
}

# the spare, still free
set gate [free_spare $spare_used AND2x2_ASAP7_75t_L]

# the edit
# the spare and its tie net are dont_touch, which stops any reconnection, so the mark comes off while the
# pins move and back on the spare after, where it keeps later repairs off the fix
set tap_net [$tap getNet]
set tie_nets [lsort -unique [list [pin_net $gate A] [pin_net $gate B]]]
$gate setDoNotTouch 0
foreach net $tie_nets {
    $net setDoNotTouch 0
}
set idle [odb::dbNet_create [ord::get_db_block] ${eco_prefix}status_idle_n]
foreach pin {A B} {
    [$gate findITerm $pin] disconnect
}
[$gate findITerm A] connect $tap_net
[$gate findITerm B] connect $core_reset_n
$tap disconnect
$tap connect $idle
[$gate findITerm Y] connect $idle
$gate setDoNotTouch 1
foreach net $tie_nets {
    $net setDoNotTouch 1
}
