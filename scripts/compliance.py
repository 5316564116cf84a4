"""Compliance of the routed block with the three manufacturability rules of the plan."""
import argparse
import bisect
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_PORTS = ("clk", "apb_clk")
CLOCK_LAYERS = ("Metal4", "Metal5")
FILL = re.compile(r"sg13g2_fill_\d+$")
SHOWN = 8

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True, help="the routed database")
parser.add_argument("--report", required=True, help="reStructuredText report to write")
parser.add_argument("--rules", default="abc", help="rules to measure, a subset of abc (b alone before routing)")
parser.add_argument("--sets", help="folder with the flow's clock_trunk_nets.txt and padded_masters.txt; "
                    "by default the flow's definition is run on the database")
parser.add_argument("--shown", type=int, default=SHOWN, help="exceptions listed per rule")
arguments = parser.parse_args()
SHOWN = arguments.shown

lines = []
failures = []


def emit(text=""):
    print(text)
    lines.append(text)


def table(header, rows):
    widths = [max(len(str(v)) for v in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    emit(rule)
    emit("  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip())
    emit(rule)
    for row in rows:
        emit("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    emit(rule)
    emit()


def section(title):
    emit(title)
    emit("-" * len(title))
    emit()


def verdict(rule, ok, detail):
    emit(f"{'PASS' if ok else 'FAIL'} {'rule ' if len(rule) == 1 else ''}{rule}: {detail}")
    emit()
    if not ok:
        failures.append(rule)


def guard(rule):
    """Run one rule; an exception fails the rule, never skips it."""
    def wrap(function):
        if rule not in arguments.rules:
            return function
        try:
            function()
        except Exception as error:  # noqa: BLE001
            verdict(rule, False, f"could not be measured ({type(error).__name__}: {error})")
        return function
    return wrap


if not os.path.exists(arguments.odb):
    print(f"FAIL: compliance, {arguments.odb} not found")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def level(layer):
    """Routing level of a layer; a cut layer counts as the level below it."""
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    below = layer.getLowerLayer()
    return below.getRoutingLevel() if below is not None else 0


def via_boxes(via, x, y):
    return [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y) for box in via.getBoxes()]


def wire_shapes(net):
    """(layer, x0, y0, x1, y1) of every segment and via box of a net's routed wire."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                center = item.point
                shapes.extend(via_boxes(via, center.getX(), center.getY()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy)


emit(f"Compliance of {block.getName()} with the manufacturability rules")
emit("=" * len(lines[-1]))
emit()
emit(f"Database ``{arguments.odb}``.")
emit()


def flow_sets():
    """Trunk nets and padded masters by the flow's own Tcl definition (flow/rules/rule_sets.tcl)."""
    folder = arguments.sets
    if folder is None:
        folder = os.path.join(os.path.dirname(os.path.abspath(arguments.report)), "compliance_sets")
        os.makedirs(folder, exist_ok=True)
        for name in ("clock_trunk_nets.txt", "padded_masters.txt"):
            if os.path.exists(os.path.join(folder, name)):
                os.remove(os.path.join(folder, name))
        environment = dict(os.environ, ODB=os.path.abspath(arguments.odb), SETS_DIR=folder)
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                        os.path.join(ROOT, "flow", "rules", "write_rule_sets.tcl")],
                       env=environment, check=True, timeout=1800, stdout=subprocess.DEVNULL)
    sets = {}
    for name in ("clock_trunk_nets", "padded_masters"):
        with open(os.path.join(folder, name + ".txt")) as listing:
            sets[name] = {line.strip() for line in listing if line.strip()}
        if not sets[name]:
            raise ValueError(f"{name}.txt in {folder} is empty")
    return folder, sets


def passes_clock(inst):
    """Same rule as flow/rules/clock_layers.tcl: a clock gate, buffer or inverter whose output drives something."""
    name = inst.getMaster().getName()
    if not re.match(r"sg13g2_(\w*lgcp_|buf_|inv_)", name):
        return False
    return any(t.isOutputSignal() and t.getNet() is not None and len(t.getNet().getITerms()) > 1 for t in inst.getITerms())


def trunk_nets():
    """Same rule as flow/rules/trunk_nets.tcl: nets from the clock ports that drive a clock buffer or gate."""
    pending = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise ValueError(f"clock port {port} not found")
        pending.append(bterm.getNet())
    trunk, seen = [], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        passes = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or not passes_clock(iterm.getInst()):
                continue
            passes += 1
            pending.extend(t.getNet() for t in iterm.getInst().getITerms() if t.isOutputSignal() and t.getNet() is not None)
        if passes:
            trunk.append(net)
    return trunk


def padded_masters():
    """Same rule as flow/rules/padded_masters.tcl: flip-flops and cells of five or more signal pins."""
    names = set()
    for library in database.getLibs():
        for master in library.getMasters():
            if master.getType() != "CORE":
                continue
            pins = [m.getName() for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
            if ("CLK" in pins and "GCLK" not in pins) or len(pins) >= 5:
                names.add(master.getName())
    return names


# Both definitions on this database; each rule is measured on the flow's set, and the sets must agree
section("Sets of the rules")
try:
    sets_folder, flow = flow_sets()
    derived = {"clock_trunk_nets": {net.getName() for net in trunk_nets()}, "padded_masters": padded_masters()}
    rows = []
    for name in ("clock_trunk_nets", "padded_masters"):
        rows.append([name.replace("_", " "), len(flow[name]), len(derived[name]),
                     len(flow[name] - derived[name]), len(derived[name] - flow[name])])
    emit(f"The flow's definition (``flow/rules``) wrote ``{sets_folder}``; the report derives the same sets again.")
    emit()
    table(["set", "flow", "report", "only in the flow's", "only in the report's"], rows)
    for name in ("clock_trunk_nets", "padded_masters"):
        differ = sorted(flow[name] ^ derived[name])
        if differ:
            emit(f"{name.replace('_', ' ')} that differ, first {min(SHOWN, len(differ))}: {', '.join(differ[:SHOWN])}.")
            emit()
    verdict("sets", flow == derived, "the flow's and the report's sets " + ("agree" if flow == derived else "differ"))
except Exception as error:  # noqa: BLE001
    flow = None
    verdict("sets", False, f"could not be compared ({type(error).__name__}: {error})")


def footprints(net):
    """(pin box, footprint) of each pin of a net: the cell's outline, or the port's own shape."""
    pins = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        outline = iterm.getInst().getBBox()
        pins.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                     (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                pins.append((shape, shape))
    return pins


def within(box, outline, margin):
    return (box[0] >= outline[0] - margin and box[1] >= outline[1] - margin
            and box[2] <= outline[2] + margin and box[3] <= outline[3] + margin)


@guard("a")
def _():
    section("Rule a, clock nets ahead of the leaf buffers on Metal4 and Metal5")
    if flow is None:
        raise ValueError("no trunk set from the flow")
    trunk = [block.findNet(name) for name in sorted(flow["clock_trunk_nets"])]
    if None in trunk:
        raise ValueError("a trunk net of the flow's set is not in the database")
    # one routing track beyond the footprint, by the pitch of the shape's metal (a cut takes the one below it)
    pitch = {}
    for layer in tech.getLayers():
        if layer.getType() in ("ROUTING", "CUT") and level(layer) > 0:
            pitch[layer.getName()] = tech.findRoutingLayer(level(layer)).getPitch()

    unrouted, runs, stubs, exceptions = [], 0, 0, []
    segments = 0
    by_layer = {}
    for net in trunk:
        shapes = wire_shapes(net)
        if not shapes:
            unrouted.append(net.getName())
            continue
        pins = footprints(net)
        segments += len(shapes)
        for layer, *_ in shapes:
            by_layer[layer.getName()] = by_layer.get(layer.getName(), 0) + 1

        # runs: touching shapes below Metal4, via landings included
        lower = sorted((box, layer.getName()) for layer, *box in shapes
                       if layer.getName() not in CLOCK_LAYERS and level(layer) < level(tech.findLayer(CLOCK_LAYERS[0])))
        parent = list(range(len(lower)))

        def find(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for i, (box, _) in enumerate(lower):
            for j in range(i + 1, len(lower)):
                if lower[j][0][0] > box[2]:
                    break
                if distance(box, lower[j][0]) == 0:
                    parent[find(i)] = find(j)
        groups = {}
        for i, entry in enumerate(lower):
            groups.setdefault(find(i), []).append(entry)
        for group in groups.values():
            runs += 1
            touched = [outline for pin, outline in pins if any(distance(box, pin) == 0 for box, _ in group)]
            if any(all(within(box, outline, pitch[name]) for box, name in group) for outline in touched):
                stubs += 1
                continue
            reach = max(min(distance(box, outline) for outline in touched) for box, _ in group) if touched else None
            x0, y0 = min(box[0] for box, _ in group), min(box[1] for box, _ in group)
            x1, y1 = max(box[2] for box, _ in group), max(box[3] for box, _ in group)
            layers = sorted({name for _, name in group}, key=lambda name: tech.findLayer(name).getNumber())
            exceptions.append((net.getName(), " ".join(layers), f"({um(x0):.2f}, {um(y0):.2f})", f"({um(x1):.2f}, {um(y1):.2f})",
                               "no pin" if reach is None else f"{um(reach):.2f}"))

    table(["item", "count"], [
        ["trunk nets (drive a clock buffer or gate)", len(trunk)],
        ["trunk nets without a routed wire", len(unrouted)],
        ["segments and via shapes of trunk nets", segments],
        *[[f"shapes on {name}", count] for name, count in sorted(by_layer.items(), key=lambda x: tech.findLayer(x[0]).getNumber())],
        ["runs of touching shapes below Metal4", runs],
        ["of them pin access, within the pin's cell and one track", stubs],
        ["exceptions", len(exceptions)],
    ])
    if unrouted:
        emit(f"Nets without a wire, first {min(SHOWN, len(unrouted))}: {', '.join(unrouted[:SHOWN])}.")
        emit()
    if exceptions:
        exceptions.sort(key=lambda row: -1.0 if row[4] == "no pin" else -float(row[4]))
        emit(f"{min(SHOWN, len(exceptions))} of the exceptions, farthest from a pin's cell first, in um:")
        emit()
        table(["net", "layers", "from", "to", "beyond the cell"], exceptions[:SHOWN])
    verdict("a", trunk and not unrouted and not exceptions,
            f"{len(exceptions)} exceptions on {len(trunk)} trunk nets, {len(unrouted)} unrouted")


@guard("b")
def _():
    section("Rule b, one site of padding on each side of flip-flops and cells of five or more signal pins")
    if flow is None:
        raise ValueError("no padded masters from the flow")
    padded = flow["padded_masters"]
    rows = block.getRows()
    if not rows or not padded:
        raise ValueError("no rows or no padded masters")
    site = rows[0].getSite().getWidth()
    row_ys = sorted({row.getBBox().yMin() for row in rows})
    height = rows[0].getBBox().yMax() - rows[0].getBBox().yMin()

    # cells by row, fill aside; a macro joins every row it covers
    by_row = {y: [] for y in row_ys}
    unplaced, checked = [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if FILL.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = inst.getBBox()
        entry = (box.xMin(), box.xMax(), inst.getName(), master.getName() in padded)
        if master.isBlock():
            first = bisect.bisect_left(row_ys, box.yMin() - height + 1)
            for y in row_ys[first:]:
                if y >= box.yMax():
                    break
                by_row[y].append(entry)
        elif box.yMin() in by_row:
            by_row[box.yMin()].append(entry)
        else:
            unplaced.append(f"{inst.getName()} (off the rows)")
        checked += entry[3]

    exceptions = []
    pairs = 0
    for y, cells in by_row.items():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if not (left[3] or right[3]):
                continue
            pairs += 1
            gap = right[0] - left[1]
            if gap < site:
                exceptions.append((left[2], right[2], f"{um(gap):.2f}", f"{um(y):.2f}"))

    table(["item", "count"], [
        ["padded masters in the libraries", len(padded)],
        ["padded instances", checked],
        ["rows", len(row_ys)],
        ["neighbour pairs with a padded cell", pairs],
        ["instances not placed in a row", len(unplaced)],
        [f"neighbours closer than one site ({um(site):.2f} um)", len(exceptions)],
    ])
    if unplaced:
        emit(f"Not placed, first {min(SHOWN, len(unplaced))}: {', '.join(unplaced[:SHOWN])}.")
        emit()
    if exceptions:
        emit(f"First {min(SHOWN, len(exceptions))} exceptions, in um:")
        emit()
        table(["left cell", "right cell", "gap", "row"], exceptions[:SHOWN])
    verdict("b", checked > 0 and not unplaced and not exceptions,
            f"{len(exceptions)} exceptions among {checked} padded instances")


@guard("c")
def _():
    section("Rule c, one Metal5 track in four stays empty")
    metal5 = tech.findLayer("Metal5")
    pitch = 4 * metal5.getPitch()
    half_width = metal5.getWidth() // 2
    die = block.getDieArea()
    core_y0 = block.getCoreArea().yMin()
    first = core_y0 - (core_y0 - die.yMin()) // pitch * pitch
    tracks = [y for y in range(first, die.yMax() - half_width + 1, pitch) if y - half_width >= die.yMin()]

    # the spacing to a minimum-width wire, wide-wire spacing from 0.39 um as in flow/rules/reserved_tracks.tcl
    def spacing(width):
        return round(0.24 * dbu) if width >= round(0.39 * dbu) else round(0.21 * dbu)

    counts = {"signal": 0, "supply": 0, "pin": 0}
    unrouted = []
    exceptions = []

    def check(kind, name, layer, x0, y0, x1, y1):
        if layer != metal5:
            return
        counts[kind] += 1
        reach = half_width + spacing(min(x1 - x0, y1 - y0))
        index = bisect.bisect_right(tracks, y0 - reach)
        if index < len(tracks) and tracks[index] - reach < y1:
            exceptions.append((kind, name, f"({um(x0):.2f}, {um(y0):.2f})", f"({um(x1):.2f}, {um(y1):.2f})",
                               f"{um(tracks[index]):.2f}"))

    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        for shape in via_boxes(via, x, y):
                            check("supply", net.getName(), *shape)
                    else:
                        check("supply", net.getName(), box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            continue
        shapes = wire_shapes(net)
        if not shapes and net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(net.getName())
        for shape in shapes:
            check("signal", net.getName(), *shape)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                check("pin", bterm.getName(), box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

    table(["item", "count"], [
        [f"reserved tracks, pitch {um(pitch):.2f} um from {um(first):.2f} um", len(tracks)],
        ["Metal5 shapes of signal wires", counts["signal"]],
        ["Metal5 shapes of supply wires", counts["supply"]],
        ["Metal5 pin shapes", counts["pin"]],
        ["signal nets without a routed wire", len(unrouted)],
        ["shapes within spacing of a reserved track", len(exceptions)],
    ])
    if unrouted:
        emit(f"Nets without a wire, first {min(SHOWN, len(unrouted))}: {', '.join(unrouted[:SHOWN])}.")
        emit()
    if exceptions:
        emit(f"First {min(SHOWN, len(exceptions))} exceptions, in um:")
        emit()
        table(["kind", "net", "from", "to", "track"], exceptions[:SHOWN])
    verdict("c", tracks and not unrouted and not exceptions,
            f"{len(exceptions)} shapes on reserved tracks, {len(unrouted)} signal nets unrouted")


emit(f"{'FAIL' if failures else 'PASS'}: compliance, rules {arguments.rules}" + (f" ({', '.join(failures)} failed)" if failures else ""))
os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
