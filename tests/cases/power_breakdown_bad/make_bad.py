# Scratch inputs that scripts/power_breakdown.py must reject, each for one reason
import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--scratch", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.scratch, exist_ok=True)

with open(arguments.power) as handle:
    lines = handle.read().splitlines()


def write(name, rows):
    with open(os.path.join(arguments.scratch, name), "w") as handle:
        handle.write("\n".join(rows) + "\n")


def first(prefix):
    return next(i for i, line in enumerate(lines) if line.startswith(prefix))


# unparsed: a figure that is no number
rows = list(lines)
fields = rows[1].split("\t")
fields[3] = "n/a"
rows[1] = "\t".join(fields)
write("unparsed.tsv", rows)

# total: 20 uW more on one tap buffer, so the clock network and the total miss sign-off's figures
rows = list(lines)
index = first("clock_tap_")
fields = rows[index].split("\t")
fields[2] = repr(float(fields[2]) + 20e-6)
fields[5] = repr(float(fields[5]) + 20e-6)
rows[index] = "\t".join(fields)
write("total.tsv", rows)
print(f"total.tsv: {fields[0]} raised by 20 uW")

# unclassified: the same tap buffer under a name that no part of the clock network has
name = lines[index].split("\t")[0]
rows = list(lines)
rows[index] = "spare_buffer_0" + rows[index][len(name):]
write("unclassified.tsv", rows)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
inst = block.findInst(name)
if inst is None:
    raise SystemExit(f"{name} is not in {arguments.odb}")
inst.rename("spare_buffer_0")
odb.write_db(database, os.path.join(arguments.scratch, "unclassified.odb"))
print(f"unclassified.odb: {name} renamed spare_buffer_0")
