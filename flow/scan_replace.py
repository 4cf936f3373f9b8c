import re

import odb

FLOP = re.compile(r"^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(R|L|SL)$")


def find_master(db, name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master is not None:
            return master
    raise SystemExit(f"scan: no master {name}")


def enable_net(block, port):
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit(f"scan: the design has no port {port}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, port)
        bterm.connect(net)
    return net


def output_net(block, iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


def replace_flops(db, block, port="scan_en"):
    enable = enable_net(block, port)
    swapped = 0
    inverters = 0

    for inst in list(block.getInsts()):
        master_name = inst.getMaster().getName()
        if master_name.startswith("DFFASR"):
            raise SystemExit(f"scan: {inst.getName()} has an asynchronous set or reset, which no scan flop offers")
        match = FLOP.match(master_name)
        if match is None:
            continue
        edge, inverted, drive, vt = match.groups()
        drive = min(int(drive), 4)
        scan_master = find_master(db, f"SDF{edge}x{drive}_ASAP7_75t_{vt}")

        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN" if inverted else "Q")}
        inst.rename(name + "__replaced")
        scan = odb.dbInst_create(block, scan_master, name)
        scan.findITerm("CLK").connect(nets["CLK"])
        scan.findITerm("D").connect(nets["D"])
        scan.findITerm("SE").connect(enable)

        if inverted:
            if nets["QN"] is not None:
                scan.findITerm("QN").connect(nets["QN"])
        else:
            # the scan twin has only QN, so an inverter restores Q
            inverter = odb.dbInst_create(block, find_master(db, f"INVx2_ASAP7_75t_{vt}"), name + "_q_inv")
            inverter.findITerm("Y").connect(nets["Q"])
            inverter_net = odb.dbNet_create(block, name + "_qn")
            scan.findITerm("QN").connect(inverter_net)
            inverter.findITerm("A").connect(inverter_net)
            inverters += 1

        # each flop shifts its own output until the chains are stitched by location after placement,
        # so no scan input floats and no tie net pulls the flops together during global placement
        own_output = output_net(block, scan.findITerm("QN"), name + "_qn")
        scan.findITerm("SI").connect(own_output)

        odb.dbInst_destroy(inst)
        swapped += 1

    return swapped, inverters
