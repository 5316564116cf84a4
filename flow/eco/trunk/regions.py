"""Regions of the rule a exceptions: the runs of a compliance report and the router's markers on the same nets.

Usage: regions.py COMPLIANCE_REPORT TRUNK_PASS_DRC_REPORT OUTPUT
"""
import re
import sys

report, markers, output = sys.argv[1:4]
text = open(report).read()
rows = re.findall(r"^(\S+)\s+(?:(?:Metal|Via)\d+ )*(?:Metal|Via)\d+\s+\(([-\d.]+), ([-\d.]+)\)\s+\(([-\d.]+), ([-\d.]+)\)",
                  text, re.M)
count = re.search(r"^exceptions\s+(\d+)\s*$", text, re.M)
if not count:
    raise SystemExit(f"FAIL: no count of exceptions in {report}")
if not rows or len(rows) != int(count.group(1)):
    raise SystemExit(f"FAIL: {len(rows)} exception rows in {report}, its count {count.group(1)}")
regions = [(name, *map(float, box)) for name, *box in rows]
plain = {name.replace("\\", ""): name for name, *_ in regions}

lines = open(markers).read().splitlines()
for index, line in enumerate(lines):
    if "srcs:" not in line:
        continue
    nets = [source[4:].replace("\\", "") for source in line.split() if source.startswith("net:")]
    if len(nets) != 1 or nets[0] not in plain:
        continue
    box = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", lines[index + 1])
    if not box:
        raise SystemExit(f"FAIL: marker without a box at line {index + 2} of {markers}")
    regions.append((plain[nets[0]], *map(float, box.groups())))

with open(output, "w") as file:
    for name, *box in regions:
        file.write(f"{name}\t{' '.join(f'{v:.3f}' for v in box)}\n")
print(f"{len(rows)} exception runs on {len(plain)} nets, {len(regions) - len(rows)} markers of their own")
