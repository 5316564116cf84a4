#!/bin/bash
# Bench runs with the internal checks, outside sign-off: tb/internal_checks.sh OUT LANES [RUN...]
set -u
cd "$(dirname "$0")/.."
out=$1
lanes=$2
shift 2

# the bench runs of design.json unless runs are given
runs=("$@")
if [ ${#runs[@]} = 0 ]; then
  mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
  if [ ${#runs[@]} = 0 ]; then
    echo "FAIL no bench runs in design.json"
    exit 1
  fi
fi

# cell and macro models of the kit, read as libraries so that only the instantiated cells are built
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL PDK_ROOT is not set"
  exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=()
for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
         "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
libraries=()
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "FAIL no model at $model"
    exit 1
  fi
  libraries+=(-v "$model")
done
mkdir -p "$out"

# three lanes take the reference down to three lanes and the pixel groups down to one depth, whose
# 768-word read-out needs a longer drain
bench=$out/tarboro_cfp_tb.sv
if [ "$lanes" = 4 ]; then
  cp tb/tarboro_cfp_tb.sv "$bench"
elif [ "$lanes" = 3 ]; then
  sed -e 's/localparam int LANES = 4;/localparam int LANES = 3;/' \
      -e 's/localparam int TEST_DECIMATION = 64;/localparam int TEST_DECIMATION = 1;/' \
      -e 's/^  tarboro_cfp dut (/  tarboro_cfp #(.NUM_LANES(3)) dut (/' \
      -e 's/drain_expected(20000,/drain_expected(200000,/' tb/tarboro_cfp_tb.sv > "$bench"
  if ! grep -q 'localparam int LANES = 3;' "$bench" || ! grep -q 'TEST_DECIMATION = 1;' "$bench" \
      || ! grep -q 'NUM_LANES(3)' "$bench" || grep -q 'drain_expected(20000,' "$bench"; then
    echo "FAIL the three-lane edits did not all apply"
    exit 1
  fi
else
  echo "FAIL lanes must be 3 or 4"
  exit 1
fi

# ACTIVITY=1 builds the gate and register-group monitors in place of the checks
checks=(tb/cfp_stream_tracker.sv tb/cfp_sums_check.sv tb/cfp_gate_check.sv)
binds=tb/cfp_internal_checks.sv
if [ -n "${ACTIVITY:-}" ]; then
  checks=(tb/cfp_gate_activity.sv tb/cfp_group_activity.sv)
  binds=tb/cfp_activity.sv
fi
# WINDOW=1 builds the stream window monitor alone
if [ -n "${WINDOW:-}" ]; then
  checks=(tb/cfp_stream_window.sv)
  binds=tb/cfp_window.sv
fi

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# RTL names another folder with the design's files, for a planted change
if [ -n "${RTL:-}" ]; then
  rtl=$(echo "$rtl" | sed "s|rtl/|$RTL/|g")
fi
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module tarboro_cfp_tb -o bench --x-initial unique --x-assign unique -Itb $rtl \
    "${checks[@]}" "$bench" "$binds" \
    "${libraries[@]}" \
    > "$out/build.log" 2>&1 || ! make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 >> "$out/build.log" 2>&1; then
  echo "FAIL build, see $out/build.log"
  exit 1
fi

status=0
run_seconds=${RUN_SECONDS:-600}
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'a-z0-9_\n' '_')
  # the bench watchdog counts simulated time only, so a loop in zero time needs the wall-clock limit
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$out/obj/bench" $run +period_ns=8.333 > "$out/$name.log" 2>&1
  code=$?
  if [ $code = 124 ]; then
    echo "FAIL $run: no end after $run_seconds s"
    status=1
  elif grep -q "BENCH PASS" "$out/$name.log" && ! grep -q "MISMATCH\|%Error" "$out/$name.log"; then
    echo "PASS $run"
  else
    echo "FAIL $run: $(grep -m 1 'MISMATCH\|%Error\|BENCH FAIL' "$out/$name.log")"
    status=1
  fi
done
exit $status
