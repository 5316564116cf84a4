#!/bin/bash
# Clock trunk on Metal4-Metal5 (rule a), after the ECO's last round: a session a pass, each from the last
# pass's database, its results named 6_trunk_* beside the ECO's. Usage: run.sh START_ODB END_ODB RESULTS_DIR LOGS_DIR
# THREADS
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
start_odb=$1 end_odb=$2 work=$3/6_trunk logs=$4/6_trunk threads=$5
mkdir -p "$3" "$4"
rm -f "$work"_* "$logs"_*

run_pass() {
  local name=$1
  shift
  echo "$(date +%T) trunk pass $name"
  env "$@" openroad -no_init -no_splash -exit -threads "$threads" "$here/$name.tcl" > "${logs}_$name.log" 2>&1 ||
    { tail -20 "${logs}_$name.log"; echo "FAIL: trunk pass $name, log ${logs}_$name.log"; exit 1; }
  grep -E "FLW-10|Number of violations" "${logs}_$name.log" | tail -4
}

markers() {
  grep -c "srcs:" "$1" || true
}

# rule a with every exception listed
rule_a() {
  local odb=$1 report=${work}_$2.rst log=${logs}_$2.log
  "${PYTHON_EXE:-python3}" "$root/scripts/compliance.py" --odb "$odb" --report "$report" --rules a \
    --shown 100000 > "$log" 2>&1 || true
  if grep -q "^PASS rule a" "$report" 2>/dev/null; then
    return 0
  elif grep -q "^FAIL rule a" "$report" 2>/dev/null; then
    return 1
  fi
  tail -20 "$log"
  echo "FAIL: no verdict of rule a in $report"
  exit 1
}

run_pass alone START_ODB="$start_odb" END_ODB="${work}_alone.odb" DRC_REPORT="${work}_alone_drc.rpt"
run_pass markers START_ODB="${work}_alone.odb" MARKERS="${work}_alone_drc.rpt" END_ODB="${work}_markers.odb" \
  DRC_REPORT="${work}_markers_drc.rpt"
last=${work}_markers.odb
last_drc=${work}_markers_drc.rpt
if rule_a "$last" markers_rule_a; then
  echo "rule a holds after the signal pass, no trunk net to route again"
else
  "${PYTHON_EXE:-python3}" "$here/regions.py" "${work}_markers_rule_a.rst" "${work}_alone_drc.rpt" "${work}_regions.txt"
  run_pass again START_ODB="$last" REGIONS="${work}_regions.txt" ITERATIONS=8 END_ODB="${work}_again.odb" \
    DRC_REPORT="${work}_again_drc.rpt"
  last_drc=${work}_again_drc.rpt
  openroad -python -no_splash -exit "$here/strip.py" --odb "${work}_again.odb" --out "${work}_released.odb" \
    --released > "${logs}_released.log" 2>&1 || { tail -5 "${logs}_released.log"; exit 1; }
  grep FLW-1026 "${logs}_released.log"
  last=${work}_released.odb
  if [ "$(markers "$last_drc")" != 0 ]; then
    run_pass signals START_ODB="$last" MARKERS="$last_drc" ITERATIONS=20 END_ODB="${work}_signals.odb" \
      DRC_REPORT="${work}_signals_drc.rpt"
    last=${work}_signals.odb
    last_drc=${work}_signals_drc.rpt
  fi
  rule_a "$last" final_rule_a || echo "WARNING: rule a still has exceptions after the trunk passes"
fi
echo "trunk passes end with $(markers "$last_drc") router markers, $(basename "$last")"
cp "$last" "$end_odb"
