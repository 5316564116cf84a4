"""Cell counts and areas of a hierarchical gate netlist written by Yosys."""
import os
import pathlib
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*{IDENTIFIER}\s+{IDENTIFIER}\s*\(", re.M)
MODULE = re.compile(rf"^\s*module\s+{IDENTIFIER}(.*?)^\s*endmodule", re.M | re.S)

PLATFORM_LIB = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """Area, flip-flop flag and scan twin of each cell in a Liberty file."""
    cells = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            current = match.group(1)
            cells[current] = {"area": 0.0, "flop": False}
            continue
        if current is None:
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cells[current]["area"] == 0.0:
            cells[current]["area"] = float(match.group(1))
        if re.match(r"\s*ff\s*\(", line):
            cells[current]["flop"] = True
    for name, cell in cells.items():
        twin = name.replace("sg13g2_df", "sg13g2_sdf", 1)
        cell["scan_twin"] = twin if cell["flop"] and twin in cells else name
    return cells


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def standard_library():
    return read_liberty(PLATFORM_LIB / "sg13g2_stdcell_typ_1p20V_25C.lib")


def sram_lefs():
    return sorted((KIT / "sg13g2_sram/lef").glob("RM_IHPSG13_1P_*.lef"))


def read_netlist(path):
    """{module: [(cell type, instance name)]} and the name of the top module."""
    text = pathlib.Path(path).read_text()
    modules = {}
    for name, body in MODULE.findall(text):
        instances = []
        for cell_type, instance in INSTANCE.findall(body):
            if cell_type in KEYWORDS:
                continue
            instances.append((clean(cell_type), clean(instance)))
        modules[clean(name)] = instances
    used = {cell for instances in modules.values() for cell, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"{path}: expected one top module, found {tops}")
    return modules, tops[0]


def leaf_cells(modules, module):
    """Every leaf cell type below a module, with repetition."""
    cells = []
    for cell_type, _ in modules.get(module, []):
        if cell_type in modules:
            cells.extend(leaf_cells(modules, cell_type))
        else:
            cells.append(cell_type)
    return cells


def is_buffer(cell_type):
    return re.match(r"sg13g2_buf_\d+$", cell_type) is not None
