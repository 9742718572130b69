#!/bin/sh
# Slice development test: step table, every case in tests/cases, handshake
set -e
cd "$(dirname "$0")/../../.."
BUILD=build/slice/unit
mkdir -p "$BUILD"

python3 tests/unit/slice/step_table.py

echo "run: building the slice testbench"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$BUILD/obj" --top-module slice_tb \
  rtl/svd_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
  rtl/clock_gate.sv rtl/sram_256x128.sv \
  rtl/cordic_stage_vec.sv rtl/cordic_stage_rot.sv rtl/cordic_vec.sv rtl/cordic_rot.sv rtl/cordic_gain.sv \
  rtl/entry_ram.sv rtl/dispatch.sv rtl/sweep_seq.sv rtl/slot_bank.sv rtl/givens.sv rtl/result_reg.sv \
  rtl/svd_slice.sv tests/unit/slice/slice_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

# Each case runs as written, then with res_ready stalls and a stale copy of
# every row that echoes a refreshed V
status=0
for case in ${CASES:-tests/cases/*.txt}; do
  name=$(basename "$case" .txt)
  for variant in plain stress; do
    if [ $variant = stress ]; then arguments="+backpressure +stale"; else arguments=""; fi
    echo "run: $name $variant"
    log="$BUILD/$name.$variant.log"
    "$BUILD/obj/Vslice_tb" +case="$case" $arguments > "$log" 2>&1 || true
    grep -E "^slice_tb: [0-9]+ rows|FIGURE|BENCH" "$log" || true
    grep -q "^BENCH PASS" "$log" || { status=1; grep -m 12 "slice_tb:" "$log"; }
  done
done

# The last cycle of a result's wait, with directed rows
echo "run: handshake"
log="$BUILD/handshake.log"
"$BUILD/obj/Vslice_tb" +handshake > "$log" 2>&1 || true
grep -E "^slice_tb: row taken|BENCH" "$log" || true
grep -q "^BENCH PASS" "$log" || { status=1; grep -m 12 "slice_tb:" "$log"; }

if [ $status = 0 ]; then echo "run: all cases pass"; else echo "run: FAIL"; fi
exit $status
