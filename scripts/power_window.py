"""Holds sign-off's power window to the first and last stream word of the workload run."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--log", required=True, help="log of the workload run with the stream window monitor")
parser.add_argument("--config", required=True, help="sign-off configuration with a [power] window")
args = parser.parse_args()

with open(args.log) as handle:
    found = re.findall(r"^STREAM WINDOW first_ns (\S+) last_ns (\S+) period_ns (\S+)$", handle.read(), re.M)
if len(found) != 1:
    sys.exit(f"FAIL {args.log}: {len(found)} stream window lines, expected one")
first_ns, last_ns, period_ns = (float(value) for value in found[0])
if first_ns < 0 or last_ns < first_ns or period_ns <= 0:
    sys.exit(f"FAIL {args.log}: no stream words seen (first {first_ns}, last {last_ns}, period {period_ns})")

with open(args.config, "rb") as handle:
    power = tomllib.load(handle).get("power", {})
for key in ("from_ns", "to_ns"):
    if not isinstance(power.get(key), (int, float)):
        sys.exit(f"FAIL {args.config}: [power] {key} is not a time in ns")

# the window opens within the clock period before the first word's edge and closes within the one after the last
status = 0
if not first_ns - period_ns <= power["from_ns"] <= first_ns:
    print(f"FAIL from_ns {power['from_ns']} is not within one period before the first word at {first_ns:.3f} ns")
    status = 1
if not last_ns <= power["to_ns"] <= last_ns + period_ns:
    print(f"FAIL to_ns {power['to_ns']} is not within one period after the last word at {last_ns:.3f} ns")
    status = 1
if status == 0:
    print(f"PASS power window {power['from_ns']} to {power['to_ns']} ns, stream words from {first_ns:.3f} "
          f"to {last_ns:.3f} ns")
sys.exit(status)
