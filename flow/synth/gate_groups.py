"""Flip-flops behind each clock gate of the synthesized tarboro_cfp, and the cell each gate maps to."""
import collections
import pathlib
import re
import sys

import netlist

GATE_CELL = "sg13g2_slgcp_1"
GATE_MODULE = "cfp_clock_gate"
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
CELL = re.compile(rf"^\s*{netlist.IDENTIFIER}\s+{netlist.IDENTIFIER}\s*\((.*?)\);", re.M | re.S)

path, report = sys.argv[1], pathlib.Path(sys.argv[2])
text = pathlib.Path(path).read_text()
library = netlist.standard_library()

# each module's cells with their pin connections
modules = {}
for name, body in netlist.MODULE.findall(text):
    cells = []
    for cell_type, instance, pins in CELL.findall(body):
        if cell_type in netlist.KEYWORDS:
            continue
        cells.append((netlist.clean(cell_type), netlist.clean(instance),
                      {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    modules[netlist.clean(name)] = cells
used = {cell for cells in modules.values() for cell, _, _ in cells}
tops = [name for name in modules if name not in used]
if len(tops) != 1:
    raise SystemExit(f"{path}: expected one top module, found {tops}")


def is_flop(cell_type):
    return cell_type in library and library[cell_type]["flop"]


# Walk the hierarchy from the top's clock. A flop counts for the nearest gate above it on its clock net,
# or for the free clock. Each gate's own cell is reported with the group.
groups = collections.OrderedDict()
gate_cells = {}
nested = []


def walk(module, prefix, clock_nets):
    """clock_nets maps a net of this module to the group whose clock it carries."""
    clock_nets = dict(clock_nets)
    gates = [(cell_type, instance, pins) for cell_type, instance, pins in modules[module]
             if cell_type.split("$")[0] == GATE_MODULE]
    pending = list(gates)
    while pending:
        ready = [gate for gate in pending if gate[2].get("clk") in clock_nets]
        if not ready:
            raise SystemExit(f"{prefix}: gate clocks that no clock of the design reaches: {[g[1] for g in pending]}")
        for cell_type, instance, pins in ready:
            name = f"{prefix}{instance}"
            gate_cells[name] = [cell for cell, _, _ in modules[cell_type]]
            if clock_nets[pins.get("clk")] in gate_cells:
                nested.append(f"{name} behind {clock_nets[pins.get('clk')]}")
            groups[name] = 0
            clock_nets[pins.get("gated_clk")] = name
            pending.remove((cell_type, instance, pins))
    for cell_type, instance, pins in modules[module]:
        if is_flop(cell_type):
            group = clock_nets.get(pins.get("CLK"))
            if group is not None:
                groups[group] += 1
        elif cell_type in modules and cell_type.split("$")[0] != GATE_MODULE:
            inner = {pin: clock_nets[net] for pin, net in pins.items() if net in clock_nets}
            walk(cell_type, f"{prefix}{instance}.", {pin: group for pin, group in inner.items()})


groups["free clock"] = 0
groups["APB clock"] = 0
walk(tops[0], "", {"clk": "free clock", "apb_clk": "APB clock"})

lines = [f"Flip-flops behind each clock gate of {tops[0]}, from {path}", "",
         f"{'group':<48}{'flops':>7}  gate cell"]
for group, flops in groups.items():
    cells = " ".join(gate_cells.get(group, ["-"]))
    lines.append(f"{group:<48}{flops:>7}  {cells}")
wrong = [gate for gate, cells in gate_cells.items() if cells != [GATE_CELL]]
lines.append(f"{'total':<48}{sum(groups.values()):>7}  {len(gate_cells)} gates, {len(wrong)} not {GATE_CELL} alone, "
             f"{len(nested)} behind another gate")
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if not gate_cells:
    raise SystemExit("FAIL no clock gates found")
if wrong:
    raise SystemExit(f"FAIL gates not mapped to {GATE_CELL} alone: {wrong}")

# The clock tree builds one group for each gate on the free clock, so a gate behind another gate would be later
# than every other sink.
if nested:
    raise SystemExit(f"FAIL gates behind another gate: {nested}")
