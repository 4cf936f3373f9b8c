# counter request toggle of the APB registers, kept through an APB reset alone
# cells and nets take different names, since a SPEF node such as net:12 reads as a pin of a cell of that name
# rtl/apb_regs.sv, counter read, apb side:
#     if (core_in_reset) count_request <= 1'b0;
#     else if (!apb_reset) count_request <= count_request ^ count_flip;
# the base computes D = ~(core_in_reset | apb_reset) & (count_request ^ count_flip) in two gates,
#     d_gate    OA21  Y = (count_request_n | count_flip_n) & hold_gate.Y
#     hold_gate OA211 Y = (count_request | count_flip) & core_in_reset_n & apb_reset_n
# and the patch replaces both with D = core_in_reset_n & (count_request ^ (count_flip & apb_reset_n)),
# from nets that fed them, so no net gains a load

proc expect_pin {inst pin net_name} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco: [$inst getName]/$pin is not on $net_name"
    }
    return $net
}

proc expect_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: no $master $name in the base"
    }
    return $inst
}

proc eco_cell {name master nets location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# base cells and nets
set request [expect_inst {u_apb_regs.count_request$_SDFF_PP0_} SDFHx1_ASAP7_75t_L]
set d_gate [expect_inst _93720_ OA21x2_ASAP7_75t_L]
set hold_gate [expect_inst _93719_ OA211x2_ASAP7_75t_L]
set d_net [expect_pin $request D [[[$d_gate findITerm Y] getNet] getName]]
set request_n [expect_pin $d_gate A1 [[[$request findITerm QN] getNet] getName]]
set hold_net [expect_pin $d_gate B [[[$hold_gate findITerm Y] getNet] getName]]
set flip [expect_pin $hold_gate A2 _34466_]
set core_in_reset [expect_inst {u_apb_regs.core_in_reset$_DFF_P_} SDFHx1_ASAP7_75t_L]
set core_in_reset_n [expect_pin $hold_gate B [[[$core_in_reset findITerm QN] getNet] getName]]
set apb_reset_n [expect_pin $hold_gate C _34483_]

# B and C of the OA211 are interchangeable to synthesis, so each is traced to its register: B to the status
# synchronizer's output, C through buffers and an odd number of inverters to the APB reset synchronizer's QN,
# which is apb_reset
set net $apb_reset_n
set inversions 0
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "eco: [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|BUF)x} $master -> kind]} {
        incr inversions [expr {$kind eq "INV"}]
        set net [[[$driver getInst] findITerm A] getNet]
        continue
    }
    if {[[$driver getInst] getName] ne {apb_reset_n_sync$_DFF_P_} || [[$driver getMTerm] getName] ne "QN" || $inversions % 2 != 1} {
        error "eco: [$apb_reset_n getName] is not apb_reset_n (traced to [[$driver getInst] getName]/[[$driver getMTerm] getName], $inversions inversions)"
    }
    break
}

# the OA211 feeds only the OA21, and the register's own value keeps its other loads
if {[llength [$hold_net getITerms]] != 2} {
    error "eco: [$hold_net getName] feeds more than the OA21"
}
if {[llength [[[$hold_gate findITerm A1] getNet] getITerms]] < 3} {
    error "eco: [[[$hold_gate findITerm A1] getNet] getName] would be left without loads"
}
set location [$d_gate getLocation]

# replaced gates
foreach inst [list $d_gate $hold_gate] {
    lappend eco_removed [$inst getName]
    odb::dbInst_destroy $inst
}
odb::dbNet_destroy $hold_net

# count_flip & !apb_reset: no toggle while the apb side is in reset
set flip_kept [odb::dbNet_create $block ${eco_prefix}count_flip_kept]
eco_cell ${eco_prefix}count_flip_gate AND2x2_ASAP7_75t_L [dict create A $flip B $apb_reset_n Y $flip_kept] $location

# count_request ^ count_flip, as ~count_request xnor the kept flip
set next [odb::dbNet_create $block ${eco_prefix}count_request_next]
eco_cell ${eco_prefix}count_toggle_gate XNOR2x1_ASAP7_75t_L [dict create A $request_n B $flip_kept Y $next] $location

# cleared by the core reset alone
eco_cell ${eco_prefix}count_request_gate AND2x2_ASAP7_75t_L [dict create A $core_in_reset_n B $next Y $d_net] $location
