import os
import re
import time

import odb
from openroad import Design, Tech

env = os.environ
reports = env["REPORTS"]
started = time.time()
name = env["METAL_ECO_NAME"]
changed = open(f"{reports}/{name}_nets.txt").read().split()
bottom, top = env["METAL_ECO_LAYERS"].split("-")

# scratch session
# it reads the DEF, since a session that reads the database crashes once nets become special
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)


def tcl(command):
    # a failing command only prints its error inside evalTclString, so the status is caught and raised
    design.evalTclString(f"set ::command_status [catch {{{command}}} ::command_message]")
    if design.evalTclString("set ::command_status") != "0":
        raise SystemExit(f"metal route: {command.split()[0]} failed: {design.evalTclString('set ::command_message')}")


tcl(f"read_def {env['METAL_ECO_OPEN_DEF']}")
block = design.getBlock()


def via_of(shape):
    return shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()


# held nets
# every other net's wire becomes special wire, which the router neither rips up nor moves
held = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                odb.dbSBox_create(special, via_of(shape), piece.point.x(), piece.point.y(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"metal route: {held} nets held as special wire, {len(changed)} to route on {bottom} to {top}")

# routing of the changed nets alone, on the layers that the fix may change
tcl(f"set_routing_layers -signal {bottom}-{top} -clock {bottom}-{top}")
tcl(f"global_route -congestion_report_file {reports}/{name}_congestion.rpt")
drc_report = f"{reports}/{name}_drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {env['DRT_END_ITERATION']} -verbose 1")
markers = len(re.findall(r"^\s*violation type:", open(drc_report).read(), re.M)) if os.path.exists(drc_report) else 0
if markers > 0:
    raise SystemExit(f"metal route: {markers} routing markers remain, see {drc_report}")
design.writeDb(env["METAL_ECO_ROUTED_ODB"])
print(f"metal route: 0 markers, {time.time() - started:.0f} s")

# splice
# the new wires go into the database of the edit, whose other wires stay as the base has them
target_db = odb.dbDatabase.create()
odb.read_db(target_db, env["METAL_ECO_OPEN_ODB"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
Decoder = odb.dbWireDecoder


def copy_wire(source, net):
    if net.getWire() is not None:
        raise SystemExit(f"metal route: {net.getName()} has a wire in the edited database")
    decoder = Decoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.POINT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint())
        elif opcode == Decoder.POINT_EXT:
            junctions[decoder.getJunctionId()] = encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                raise SystemExit(f"metal route: {net.getName()} uses via {decoder.getVia().getName()}, which the database lacks")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            # the decoder's offsets of a patch do not reach python, so they are read from the wire's data,
            # where the patch and its three operands stand
            start = decoder.getJunctionId()
            encoder.addRect(*[source.getData(start + offset) for offset in range(4)])
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        else:
            raise SystemExit(f"metal route: {net.getName()} has wire opcode {opcode}, which the splice does not copy")
    encoder.end()


for name in changed:
    wire = block.findNet(name).getWire()
    if wire is None:
        raise SystemExit(f"metal route: {name} was not routed")
    copy_wire(wire, target.findNet(name))
odb.write_db(target_db, env["METAL_ECO_ODB"])
print(f"metal route: {len(changed)} nets spliced into {env['METAL_ECO_ODB']}")
