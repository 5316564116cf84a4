"""Power of the routed block by group, clock-network part, register group and unit, from sign-off's power table."""
import argparse
import collections
import json
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    if "--compare" not in sys.argv:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "2",
                               os.path.abspath(__file__), *sys.argv[1:]])

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("clk", "apb_clk")
# Sign-off prints its figures to 0.01 mW, so a group within half of that matches.
TOLERANCE_MW = 0.005
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_typ_1p20V_25C.lib")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--power", help="sign-off's instances.tsv")
parser.add_argument("--figures", help="sign-off's report.json")
parser.add_argument("--odb", help="the final database")
parser.add_argument("--liberty", default=LIBERTY, help="the kit's typical standard-cell liberty, for its registers")
parser.add_argument("--report", required=True, help="reStructuredText report to write")
parser.add_argument("--json", help="the tables as JSON, for a later comparison")
parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"),
                    help="two JSON files of earlier runs, reported side by side instead")
parser.add_argument("--title", default="Power breakdown")
arguments = parser.parse_args()

# A crash in the database reader ends the process at once, so the report says FAIL until the end.
with open(arguments.report, "w") as report:
    report.write("FAIL the breakdown did not finish\n")
lines = []
failures = []


def emit(text=""):
    print(text)
    lines.append(text)


def fail(text):
    failures.append(text)


def finish():
    if failures:
        emit()
        for text in failures:
            emit(f"FAIL {text}")
    else:
        emit("PASS")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    failures.append(f"could not be measured ({kind.__name__}: {error})")
    finish()


sys.excepthook = crashed


def table(header, rows):
    cells = [[str(v) for v in row] for row in [header, *rows]]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    emit(rule)
    emit("  ".join(v.ljust(w) for v, w in zip(cells[0], widths)).rstrip())
    emit(rule)
    for row in cells[1:]:
        emit("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    emit(rule)
    emit()


def section(title):
    emit(title)
    emit("-" * len(title))
    emit()


def mw(watts):
    return f"{watts * 1e3:.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


def masters(names):
    counts = collections.Counter(master_of[name].removeprefix("sg13g2_") for name in names)
    return ", ".join(f"{n} {m}" for m, n in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def power_of(names):
    return sum(power[name][3] for name in names)


def is_number(value):
    try:
        float(value)
        return True
    except (TypeError, ValueError):
        return False


def change(before, after):
    try:
        return f"{float(after) - float(before):+.2f}"
    except (TypeError, ValueError):
        return "-"


# side by side
if arguments.compare:
    runs = []
    for path in arguments.compare:
        if not os.path.isfile(path):
            fail(f"missing file: {path}")
            continue
        with open(path) as handle:
            runs.append(json.load(handle))
    if failures:
        finish()
    before, after = runs
    emit(arguments.title)
    emit("=" * len(arguments.title))
    emit()
    emit(f"Before is {before['source']}. After is {after['source']}. Power is in mW.")
    emit()
    for name, old in before["tables"].items():
        new = after["tables"].get(name)
        if new is None or new["columns"] != old["columns"]:
            fail(f"table {name} differs in its columns between {arguments.compare[0]} and {arguments.compare[1]}")
            continue
        keys = list(old["rows"]) + [key for key in new["rows"] if key not in old["rows"]]
        both = [old["rows"].get(key) for key in keys] + [new["rows"].get(key) for key in keys]
        shown = [column for column in range(len(old["columns"]))
                 if all(row is None or is_number(row[column]) or row[column] == "-" for row in both)]
        header = [old["key"]]
        for column in shown:
            label = old["columns"][column]
            header += [f"{label} before", f"{label} after"] + (["change"] if label.endswith("mW") else [])
        rows = []
        for key in keys:
            a = old["rows"].get(key)
            b = new["rows"].get(key)
            row = [key]
            for column in shown:
                x = a[column] if a else "-"
                y = b[column] if b else "-"
                row += [x, y] + ([change(x, y)] if old["columns"][column].endswith("mW") else [])
            rows.append(row)
        section(name)
        table(header, rows)
    finish()

for option in ("power", "figures", "odb"):
    if getattr(arguments, option) is None:
        parser.error(f"--{option} is needed unless --compare is given")
for path in (arguments.power, arguments.figures, arguments.odb, arguments.liberty):
    if not os.path.isfile(path):
        fail(f"missing file: {path}")
if failures:
    finish()

# sign-off's figures
try:
    with open(arguments.figures) as handle:
        signoff = json.load(handle).get("figures", {})
except ValueError as error:
    fail(f"unparsed {arguments.figures}: {error}")
    finish()
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "macro_power_mw", "combinational_power_mw")
for figure in FIGURES:
    if not isinstance(signoff.get(figure), (int, float)):
        fail(f"{arguments.figures} has no figure {figure}")

# power table
power = {}
listed_cell = {}
unparsed = []
with open(arguments.power) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != COLUMNS:
        fail(f"unparsed line 1 of {arguments.power}: the header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            values = [float(v) for v in fields[2:]]
            # Internal power may be negative, as the kit's diodes have it.
            if not all(math.isfinite(v) for v in values):
                raise ValueError("a figure that is not finite")
            # The table's totals differ from the sum of their parts by up to 1.2e-7 of themselves, so 1e-6 is
            # allowed.
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise ValueError("a total that is not the sum of its parts")
        except ValueError as error:
            unparsed.append(f"{number} ({error}): {line.rstrip()[:160]}")
            continue
        if fields[0] in power:
            unparsed.append(f"{number} (instance {fields[0]} a second time)")
        power[fields[0]] = values
        listed_cell[fields[0]] = fields[1]
for text in unparsed[:3]:
    fail(f"unparsed line of {arguments.power}, line {text}")
if len(unparsed) > 3:
    fail(f"{len(unparsed) - 3} more unparsed lines in {arguments.power}")
if not power:
    fail(f"{arguments.power} holds no instance")

# registers of the kit, clock gates apart
register_cells = set()
gate_cells = set()
with open(arguments.liberty) as handle:
    for block_text in re.split(r"\n\s*cell\s*\(", handle.read())[1:]:
        name = block_text.split(")", 1)[0].strip().strip('"')
        if "clock_gating_integrated_cell" in block_text:
            gate_cells.add(name)
        elif re.search(r"\n\s*(ff|latch)\s*\(", block_text):
            register_cells.add(name)
if not register_cells or not gate_cells:
    fail(f"{arguments.liberty} names no register or no clock gate")
if failures:
    finish()

# database
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
if database.getChip() is None:
    fail(f"{arguments.odb} holds no block")
    finish()
block = database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def base_name(name):
    return re.split(r"(?<!\\)/", name)[-1]


def top_scope(name):
    parts = re.split(r"(?<!\\)/", name)
    return plain(parts[0]) if len(parts) > 1 else ""


master_of = {}
instances = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if name in instances:
        fail(f"two instances of the database are both {name} once their escapes are taken off")
    instances[name] = inst
    master_of[name] = inst.getMaster().getName()


def fail_names(names, text):
    names = sorted(names)
    if names:
        shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
        fail(f"{text} ({len(names)}): {shown}")


fail_names(set(power) - set(instances), f"instances of {arguments.power} not in the database")
fail_names(set(instances) - set(power), f"instances of the database not in {arguments.power}")
fail_names([f"{name} ({listed_cell[name]}, {master_of[name]})" for name in set(power) & set(instances)
            if listed_cell[name] != master_of[name]],
           f"instances of another cell in {arguments.power} than in the database")
if failures:
    finish()

# clock network from each clock port, through buffers, inverters and clock gates to the registers and SRAMs
parent = {}
clock_of = {}
children = collections.defaultdict(list)
sinks = collections.defaultdict(list)
sink_clock = {}
frontier = []
for port in CLOCK_PORTS:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"clock port {port} is not in the database or drives no net")
    else:
        frontier.append((bterm.getNet(), port, port))
while frontier:
    net, driver, clock = frontier.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = plain(inst.getName())
        master = inst.getMaster()
        if master.isBlock() or master.getName() in register_cells:
            sinks[driver].append(name)
            sink_clock[name] = clock
        elif master.getType() == "CORE_ANTENNACELL":
            continue
        elif re.match(r"sg13g2_(buf|inv)_\d+$", master.getName()) or master.getName() in gate_cells:
            if name in parent:
                fail(f"clock cell {name} is reached twice, from {parent[name]} and from {driver}")
                continue
            parent[name] = driver
            clock_of[name] = clock
            children[driver].append(name)
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    frontier.append((output.getNet(), name, clock))
        else:
            fail(f"clock {clock} reaches {name} ({master.getName()}), neither a buffer, inverter, clock gate, "
                 "register, SRAM nor diode")
clock_cells = set(parent)

# parts of the clock network, by the names that the trunk script, tree builder, ECO and repair give their cells
PARTS = [
    ("trunk", r"clock_trunk_"),
    ("spine", r"clock_spine_"),
    ("H arms", r"clock_h_"),
    ("group fans", r"clock_fan_"),
    ("group branches", r"clock_branch_"),
    ("group taps", r"clock_tap_"),
    ("skew pads of the ECO", r"clock_pad_eco_"),
    ("skew pads of the trunk", r"clock_pad_"),
    ("gate stand-ins", r"clock_gate_stand_in_"),
    ("leaf splits of the clock rule", r"clock_leaf_split_"),
    ("fanout splits of the ECO", r"eco_clock_split_"),
    ("level splits below tree builder roots", r"clock_level_split_"),
    ("tree builder", r"clkbuf_"),
    ("tree builder dummy loads", r"clkload\d+$"),
    ("long-wire buffers of repair", r"wire\d+$"),
]
part_of = {}
for name in clock_cells:
    if master_of[name] in gate_cells:
        part_of[name] = "clock gates"
        continue
    base = plain(base_name(instances[name].getName()))
    part_of[name] = next((part for part, pattern in PARTS if re.match(pattern, base)), None)
fail_names([f"{name} ({master_of[name]})" for name, part in part_of.items() if part is None],
           "clock cells in no part of the clock network")
if failures:
    finish()

# tree builder levels, counted up from the buffers that drive sinks; other clock cells between them are passed
tree = {name for name, part in part_of.items() if part == "tree builder"}


def below(name):
    found_tree = []
    found_sinks = list(sinks[name])
    for child in children[name]:
        if child in tree:
            found_tree.append(child)
        elif part_of[child] != "tree builder dummy loads":
            more_tree, more_sinks = below(child)
            found_tree += more_tree
            found_sinks += more_sinks
    return found_tree, found_sinks


level_of = {}
tree_below = {}
sinks_below = {}


def level(name):
    if name not in level_of:
        tree_below[name], sinks_below[name] = below(name)
        level_of[name] = 1 + max((level(child) for child in tree_below[name]), default=0)
    return level_of[name]


for name in tree:
    level(name)

# heads: each clock gate or stand-in, with the cells and sinks that it drives
def unit_of(scope):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane$", scope)
    if lane:
        return f"lane {lane.group(1)}"
    return {"u_estimator": "estimator", "u_perfusion": "perfusion", "u_result_port": "result port"}.get(scope, "other")


lanes = {unit_of(top_scope(inst.getName())) for inst in instances.values()}
lanes = sorted((unit for unit in lanes if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
unit_names = lanes + ["estimator", "perfusion", "result port"]


def head_label(name):
    if part_of[name] == "clock gates":
        return f"gate of {unit_of(top_scope(instances[name].getName()))}"
    return "stand-in of " + re.sub(r"_\d+$", "", plain(base_name(instances[name].getName())).removeprefix(
        "clock_gate_stand_in_"))


def port_label(port):
    return "clk ahead of the gates" if port == "clk" else f"{port}, ungated"


head_of = {}
for name in clock_cells:
    node = name
    while node in parent and part_of[node] not in ("clock gates", "gate stand-ins"):
        node = parent[node]
    head_of[name] = head_label(node) if node in parent else port_label(node)
sink_head = {}
for driver, names in sinks.items():
    for name in names:
        sink_head[name] = head_of[driver] if driver in clock_cells else port_label(driver)

# groups of sign-off's figures
group_of = {}
for name in power:
    if name in clock_cells:
        group_of[name] = "clock network"
    elif master_of[name] in register_cells:
        group_of[name] = "registers"
    elif instances[name].getMaster().isBlock():
        group_of[name] = "SRAMs"
    else:
        group_of[name] = "combinational"
GROUPS = ["clock network", "registers", "SRAMs", "combinational"]
members = {group: [name for name in power if group_of[name] == group] for group in GROUPS}
total = [sum(power[name][i] for name in power) for i in range(4)]

tables = {}


def record(title, key, columns, rows):
    table([key, *columns], rows)
    tables[title] = {"key": key, "columns": columns, "rows": {str(row[0]): row[1:] for row in rows}}


title = arguments.title
emit(title)
emit("=" * len(title))
emit()
emit(f"Power is the table of sign-off's power check, {arguments.power}, and cells are those of {arguments.odb}. "
     "Figures are in mW.")
emit()

# by group
section("Power by group")
rows = []
for group in GROUPS:
    sums = [sum(power[name][i] for name in members[group]) for i in range(4)]
    rows.append([group, len(members[group]), *map(mw, sums), share(sums[3], total[3])])
rows.append(["total", len(power), *map(mw, total), "100.0 %"])
record("Power by group", "group", ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows)

checks = [
    ("clock_power_mw", "clock network", power_of(members["clock network"])),
    ("sequential_power_mw", "registers", power_of(members["registers"])),
    ("macro_power_mw", "SRAMs", power_of(members["SRAMs"])),
    ("combinational_power_mw", "combinational", power_of(members["combinational"])),
    ("internal_power_mw", "internal", total[0]),
    ("switching_power_mw", "switching", total[1]),
    ("leakage_power_mw", "leakage", total[2]),
    ("power_mw", "total", total[3]),
]
rows = []
worst = 0.0
for figure, label, value in checks:
    difference = value * 1e3 - signoff[figure]
    worst = max(worst, abs(difference))
    if abs(difference) > TOLERANCE_MW:
        fail(f"{label} differs from sign-off's {figure}: {value * 1e3:.3f} mW here, {signoff[figure]:.3f} mW in "
             f"{arguments.figures} ({difference:+.3f} mW, more than {TOLERANCE_MW} mW)")
    rows.append([label, figure, f"{signoff[figure]:.3f}", f"{value * 1e3:.3f}", f"{difference:+.6f}"])
emit("Here the clock network is every cell that the clock ports reach through buffers, inverters and clock gates, "
     "the registers are the kit's flip-flops and latches, and the SRAMs are the macros. Sign-off's figures are those "
     f"of {arguments.figures}.")
emit()
table(["figure", "report.json", "sign-off mW", "breakdown mW", "difference mW"], rows)
if worst <= TOLERANCE_MW:
    emit(f"Each figure matches sign-off's within {TOLERANCE_MW} mW, the largest difference being {worst:.2e} mW.")
else:
    emit(f"Figures differ from sign-off's by up to {worst:.3f} mW, more than the {TOLERANCE_MW} mW allowed.")
emit()

# clock network by part
section("Clock network by part")
clock_total = power_of(clock_cells)
rows = []
for part, _ in [("clock gates", None), *PARTS]:
    if part == "tree builder":
        for clock in CLOCK_PORTS:
            names = [name for name in tree if clock_of[name] == clock]
            for value in sorted({level_of[name] for name in names}, reverse=True):
                cells = [name for name in names if level_of[name] == value]
                if value == 1:
                    counts = [len(sinks_below[name]) for name in cells]
                    loads = f"{min(counts)} to {max(counts)} sinks, mean {sum(counts) / len(counts):.1f}"
                else:
                    counts = [len(tree_below[name]) for name in cells]
                    loads = f"{min(counts)} to {max(counts)} buffers, mean {sum(counts) / len(counts):.2f}"
                label = f"tree builder, {clock} level {value}" + (" (leaf)" if value == 1 else "")
                rows.append([label, len(cells), masters(cells), mw(power_of(cells)),
                             share(power_of(cells), clock_total), loads])
        continue
    cells = [name for name in clock_cells if part_of[name] == part]
    if cells:
        rows.append([part, len(cells), masters(cells), mw(power_of(cells)), share(power_of(cells), clock_total), ""])
rows.append(["total", len(clock_cells), masters(clock_cells), mw(clock_total), "100.0 %", ""])
record("Clock network by part", "part", ["cells", "masters", "power mW", "share", "loads of a cell"], rows)
buffers = [name for name in clock_cells if master_of[name].startswith("sg13g2_buf_")]
for clock in CLOCK_PORTS:
    leaves = [name for name in tree if clock_of[name] == clock and level_of[name] == 1]
    named = [name for name in leaves if plain(base_name(instances[name].getName())).startswith("clkbuf_leaf_")]
    if named:
        emit(f"Of the {len(leaves)} buffers of {clock} level 1, {len(named)} carry the tree builder's leaf name "
             f"(clkbuf_leaf_*, {mw(power_of(named))} mW) and {len(leaves) - len(named)} others "
             f"({mw(power_of(leaves) - power_of(named))} mW) drive sinks as well.")
        emit()
emit(f"The network has {len(buffers)} buffers ({masters(buffers)}), "
     f"{sum(1 for name in clock_cells if master_of[name].startswith('sg13g2_inv_'))} inverters and "
     f"{sum(1 for name in clock_cells if part_of[name] == 'clock gates')} clock gates. "
     f"Level 1 of the tree builder holds its buffers that drive registers or SRAMs, and each level above drives "
     f"the one below, counted through the pads and splits between them.")
emit()

# registers by group
section("Registers by group")
registers = members["registers"]
register_total = power_of(registers)
register_groups = collections.defaultdict(list)
for name in registers:
    scope = top_scope(instances[name].getName())
    group = unit_of(scope)
    if group == "other" and scope == "u_apb_regs":
        group = "APB registers"
    register_groups[group].append(name)
rows = []
for group in unit_names + ["APB registers", "other"]:
    names = register_groups.get(group, [])
    rows.append([group, len(names), mw(power_of(names)),
                 f"{1e6 * power_of(names) / len(names):.2f}" if names else "-", share(power_of(names), register_total)])
rows.append(["total", len(registers), mw(register_total), f"{1e6 * register_total / len(registers):.2f}", "100.0 %"])
record("Registers by group", "group", ["flops", "power mW", "per flop uW", "share"], rows)
unclocked = [name for name in registers if name not in sink_clock]
if unclocked:
    emit(f"Each register's group is the unit that holds it. {len(unclocked)} registers take no clock from the network.")
else:
    emit("Each register's group is the unit that holds it. Every register takes its clock from the network.")
emit()

# behind each clock gate
section("Clock tree behind each clock gate")
heads = sorted(set(head_of.values()), key=lambda label: (not label.startswith("gate"), label))
rows = []
for label in heads:
    cells = [name for name in clock_cells if head_of[name] == label]
    top = [name for name in cells if part_of[name] in ("clock gates", "gate stand-ins")]
    behind = [name for name in cells if name not in top]
    flops = [name for name in sink_head if sink_head[name] == label and group_of[name] == "registers"]
    srams = [name for name in sink_head if sink_head[name] == label and group_of[name] == "SRAMs"]
    rows.append([label, mw(power_of(top)) if top else "-", len(behind), mw(power_of(behind)), len(flops),
                 mw(power_of(flops)), len(srams), mw(power_of(srams)), mw(power_of(cells + flops + srams))])
record("Clock tree behind each clock gate", "clock gate or stand-in",
       ["head mW", "cells behind", "tree mW", "flops", "flops mW", "SRAMs", "SRAMs mW", "total mW"], rows)
emit("A row holds the clock cells between its gate or stand-in and the next, and the registers and SRAMs that they "
     "clock. The row of clk ahead of the gates holds the trunk, spine, arms and pads above them, and the row of "
     "apb_clk its whole tree, which has no gate.")
emit()

# by unit
section("Power by unit")
unit_rows = collections.defaultdict(lambda: collections.defaultdict(float))
for name in power:
    if name in clock_cells:
        label = head_of[name]
        unit = label.removeprefix("gate of ") if label.startswith("gate of ") else "clock outside the unit gates"
        unit_rows[unit]["clock network"] += power[name][3]
    else:
        unit_rows[unit_of(top_scope(instances[name].getName()))][group_of[name]] += power[name][3]
rows = []
for unit in unit_names + ["other", "clock outside the unit gates"]:
    sums = unit_rows[unit]
    whole = sum(sums.values())
    rows.append([unit, *(mw(sums[group]) for group in GROUPS), mw(whole), share(whole, total[3])])
rows.append(["total", *(mw(power_of(members[group])) for group in GROUPS), mw(total[3]), "100.0 %"])
record("Power by unit", "unit", ["clock mW", "registers mW", "SRAMs mW", "combinational mW", "total mW", "share"], rows)
top_level = collections.defaultdict(list)
for name in power:
    if name not in clock_cells and not top_scope(instances[name].getName()):
        top_level[re.sub(r"[_\d]*$", "", re.sub(r"\d.*", "", name)) or name].append(name)
largest = sorted(top_level.items(), key=lambda item: -power_of(item[1]))[:3]
emit(f"A unit holds its cells by name and the clock cells behind its gate. Other holds the stream input, the APB "
     f"registers, the reset synchronizers and the cells at the top level, "
     f"{mw(sum(power_of(names) for names in top_level.values()))} mW in all, of which the largest are "
     + ", ".join(f"{prefix}* ({len(names)} cells, {mw(power_of(names))} mW)" for prefix, names in largest[:-1])
     + f" and {largest[-1][0]}* ({len(largest[-1][1])} cells, {mw(power_of(largest[-1][1]))} mW)"
     + ". Clock cells ahead of the gates and behind the stand-ins of the free registers make the last row.")
emit()

if arguments.json:
    with open(arguments.json, "w") as handle:
        json.dump({"source": f"{arguments.power} on {arguments.odb}", "tables": tables}, handle, indent=1)
finish()
