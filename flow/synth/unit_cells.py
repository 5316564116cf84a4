"""Write the synthesized cell count of each unit of tarboro_cfp."""
import collections
import pathlib
import re
import sys

import netlist

path, report = sys.argv[1], pathlib.Path(sys.argv[2])
modules, top = netlist.read_netlist(path)
library = netlist.standard_library()
macros = netlist.read_macro_sizes(netlist.sram_lefs())

# group array instances by unit, g_lane[0].u_lane and the like stay apart
rows = collections.OrderedDict()
for cell_type, instance in modules[top]:
    unit = instance if cell_type in modules else "top level"
    cells = netlist.leaf_cells(modules, cell_type) if cell_type in modules else [cell_type]
    rows.setdefault(unit, []).extend(cells)

unknown = sorted({c for cells in rows.values() for c in cells if c not in library and c not in macros})
if unknown:
    raise SystemExit(f"cells with no Liberty area: {unknown}")

lines = [f"Cells by unit of {top}, from {path}",
         "Buffers left by ABC are counted apart; the floorplan removes them. Area is the typical Liberty's, flip-flops as synthesized.",
         "",
         f"{'unit':<28}{'cells':>8}{'buffers':>9}{'flops':>8}{'macros':>8}{'area um2':>12}"]
total = collections.Counter()
for unit, cells in rows.items():
    buffers = sum(netlist.is_buffer(c) for c in cells)
    macro_count = sum(c in macros for c in cells)
    logic = [c for c in cells if c not in macros and not netlist.is_buffer(c)]
    flops = sum(library[c]["flop"] for c in logic)
    area = sum(library[c]["area"] for c in logic)
    figures = {"cells": len(logic), "buffers": buffers, "flops": flops, "macros": macro_count, "area": area}
    total.update(figures)
    lines.append(f"{unit:<28}{len(logic):>8}{buffers:>9}{flops:>8}{macro_count:>8}{area:>12.0f}")
lines.append(f"{'total':<28}{total['cells']:>8}{total['buffers']:>9}{total['flops']:>8}{total['macros']:>8}{total['area']:>12.0f}")
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines))
