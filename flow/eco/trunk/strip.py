"""Front via copies that held nets through the trunk passes, taken off their wires.

A held net's wire starts with a path of one point and one via that repeats a via of the wire at the same point
(wires.tcl, front_via). Sign-off's routing check reads such a pair as a cut short, so the copies go before the
final report. The wire is written again operation by operation, its branches renumbered, and compared with the
original less its copies.
"""
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--released", action="store_true",
                    help="only the nets whose first copy is ROUTED (signal nets let go), trunk nets stay held")
arguments = parser.parse_args()

D = odb.dbWireDecoder


# The decoder's getRect takes its offsets by reference, which the Python binding cannot return, so a patch's
# offsets are read from the wire's own data: a RECT entry holds the first, and three OPERAND entries follow.
RAW_RECT = 14
RAW_OPERAND = 11
RAW_OPCODE = 0x1F


def patches(wire):
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE == RAW_RECT:
            operands = [wire.getOpcode(index + offset) & RAW_OPCODE for offset in (1, 2, 3)]
            if operands != [RAW_OPERAND] * 3:
                raise SystemExit(f"FAIL: patch at entry {index} of {wire.getNet().getName()} without three operands")
            found.append([wire.getData(index + offset) for offset in range(4)])
    return found


def decode(wire, limit=None):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operations = []
    rects = None
    while True:
        if limit is not None and len(operations) == limit:
            return operations
        code = decoder.next()
        if code == D.END_DECODE:
            if rects:
                raise SystemExit(f"FAIL: {wire.getNet().getName()} has more patch entries than patches")
            return operations
        if code == D.PATH:
            operations.append(["path", decoder.getLayer(), decoder.getWireType()])
        elif code == D.JUNCTION:
            operations.append(["junction", decoder.getJunctionValue(), decoder.getWireType()])
        elif code == D.SHORT:
            operations.append(["short", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()])
        elif code == D.VWIRE:
            operations.append(["vwire", decoder.getJunctionValue(), decoder.getLayer(), decoder.getWireType()])
        elif code == D.POINT:
            operations.append(["point", decoder.getJunctionId(), *decoder.getPoint()])
        elif code == D.POINT_EXT:
            operations.append(["point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()])
        elif code == D.VIA:
            operations.append(["via", decoder.getJunctionId(), decoder.getVia()])
        elif code == D.TECH_VIA:
            operations.append(["tech_via", decoder.getJunctionId(), decoder.getTechVia()])
        elif code == D.RECT:
            if rects is None:
                rects = patches(wire)
            if not rects:
                raise SystemExit(f"FAIL: {wire.getNet().getName()} has more patches than patch entries")
            operations.append(["rect", *rects.pop(0)])
        elif code == D.ITERM:
            operations.append(["iterm", decoder.getITerm()])
        elif code == D.BTERM:
            operations.append(["bterm", decoder.getBTerm()])
        else:
            raise SystemExit(f"FAIL: wire operation {code} (a rule or colour) not handled")


def front_copy(operations, start, whole=True):
    """The type of a front copy at the start index, or None; without the whole wire, its shape alone."""
    if len(operations) < start + 4:
        return None
    path, point, via, following = operations[start:start + 4]
    if path[0] != "path" or point[0] != "point" or via[0] not in ("via", "tech_via") or following[0] != "path":
        return None
    if not whole:
        return path[2]
    for index in range(start + 4, len(operations) - 1):
        here, after = operations[index], operations[index + 1]
        if here[0] == "point" and here[2:] == point[2:] and after[0] == via[0] and after[2] == via[2]:
            return path[2]
    return None


def plain(operations):
    """Operations without junction numbers, for comparing two wires."""
    keyed = []
    for operation in operations:
        if operation[0] in ("point", "point_ext", "via", "tech_via"):
            keyed.append([operation[0], *operation[2:]])
        elif operation[0] in ("junction", "short", "vwire"):
            keyed.append([operation[0], *operation[2:]])
        else:
            keyed.append(operation)
    return [[item.getName() if hasattr(item, "getName") else item for item in entry] for entry in keyed]


def rewrite(block, net, operations, start):
    scratch = odb.dbNet_create(block, f"strip_{net.getId()}")
    wire = odb.dbWire_create(scratch)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    renumbered = {}
    for operation in operations[start:]:
        kind = operation[0]
        if kind == "path":
            encoder.newPath(operation[1], operation[2])
        elif kind in ("junction", "short", "vwire"):
            if operation[1] not in renumbered:
                raise SystemExit(f"FAIL: {net.getName()} branches from junction {operation[1]} of its copy")
            junction = renumbered[operation[1]]
            if kind == "junction":
                encoder.newPath(junction, operation[2])
            elif kind == "short":
                encoder.newPathShort(junction, operation[2], operation[3])
            else:
                encoder.newPathVirtualWire(junction, operation[2], operation[3])
        elif kind == "point":
            renumbered[operation[1]] = encoder.addPoint(operation[2], operation[3])
        elif kind == "point_ext":
            renumbered[operation[1]] = encoder.addPoint(operation[2], operation[3], operation[4], 0)
        elif kind == "via":
            renumbered[operation[1]] = encoder.addVia(operation[2])
        elif kind == "tech_via":
            renumbered[operation[1]] = encoder.addTechVia(operation[2])
        elif kind == "rect":
            encoder.addRect(*operation[1:])
        elif kind == "iterm":
            encoder.addITerm(operation[1])
        elif kind == "bterm":
            encoder.addBTerm(operation[1])
    encoder.end()
    odb.dbWire_destroy(net.getWire())
    wire.attach(net)
    odb.dbNet_destroy(scratch)
    if plain(decode(net.getWire())) != plain(operations[start:]):
        raise SystemExit(f"FAIL: the wire of {net.getName()} differs from its shapes once its copies are off")


db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
stripped = copies = kept = 0
for net in list(block.getNets()):
    if net.isSpecial() or net.getWire() is None:
        continue
    if front_copy(decode(net.getWire(), 4), 0, whole=False) is None:
        continue
    operations = decode(net.getWire())
    first = front_copy(operations, 0)
    if first is None:
        continue
    if arguments.released and first != "ROUTED":
        kept += 1
        continue
    start = 0
    while front_copy(operations, start) is not None:
        start += 3
    rewrite(block, net, operations, start)
    stripped += 1
    copies += start // 3

print(f"[INFO FLW-1026] front via copies taken off: {copies} on {stripped} nets, {kept} held nets kept")
if not arguments.released:
    left = sum(1 for net in block.getNets()
               if not net.isSpecial() and net.getWire() is not None
               and front_copy(decode(net.getWire(), 4), 0, whole=False) is not None
               and front_copy(decode(net.getWire()), 0) is not None)
    if left:
        raise SystemExit(f"FAIL: {left} nets still start with a front via copy")
odb.write_db(db, arguments.out)
sys.exit(0)
