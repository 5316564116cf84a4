"""Clock-gate and register-group activity of two workload runs, as reStructuredText tables."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True, help="log of the workload run on the earlier RTL")
parser.add_argument("--after", required=True, help="log of the workload run on this RTL")
parser.add_argument("--before-name", default="before")
parser.add_argument("--after-name", default="after")
arguments = parser.parse_args()

LINE = re.compile(r"^ACTIVITY (gate|group) (\S+) (.*)$")


def read(path):
    gates = {}
    groups = {}
    passed = False
    with open(path) as log:
        for text in log:
            if text.startswith("BENCH PASS"):
                passed = True
            match = LINE.match(text)
            if not match:
                if text.startswith("ACTIVITY"):
                    raise ValueError(f"{path}: unparsed line {text.strip()}")
                continue
            kind, name, figures = match.groups()
            numbers = [int(field) for field in figures.split()]
            if kind == "gate":
                name = name.removeprefix("tarboro_cfp_tb.dut.").removesuffix(".u_cell.u_gate_activity")
                open_cycles, cycles = numbers
                gates[name] = open_cycles / cycles
            else:
                bits, loads, cycles = numbers[:3]
                need = numbers[3] / cycles if len(numbers) > 3 else None
                groups[name] = (bits, loads / cycles, need)
    if not passed:
        raise ValueError(f"{path}: the run did not pass")
    if not gates or not groups:
        raise ValueError(f"{path}: no activity lines")
    return gates, groups


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def figure(value):
    return "" if value is None else f"{value:.4f}"


def table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


try:
    before_gates, before_groups = read(arguments.before)
    after_gates, after_groups = read(arguments.after)
except (OSError, ValueError, ZeroDivisionError) as error:
    print(f"FAIL could not be measured ({type(error).__name__}: {error})")
    sys.exit(1)

gate_rows = []
for name in sorted(set(before_gates) | set(after_gates), key=natural):
    gate_rows.append([name, figure(before_gates.get(name)), figure(after_gates.get(name))])

group_rows = []
for name in sorted(set(before_groups) | set(after_groups), key=natural):
    bits = (after_groups.get(name) or before_groups.get(name))[0]
    before = before_groups.get(name)
    after = after_groups.get(name)
    group_rows.append([name, str(bits), figure(before and before[1]), figure(after and after[1]),
                       figure(after and after[2])])

print("Fraction of the workload's cycles in which each clock gate is open")
print()
print(table(["Gate", arguments.before_name, arguments.after_name], gate_rows))
print()
print("Register groups: flops in the RTL, fraction of cycles in which the group takes a new value, and for the lane")
print("stages the fraction of cycles whose edge the stage must take")
print()
print(table(["Group", "Flops", arguments.before_name, arguments.after_name, "Needed"], group_rows))
