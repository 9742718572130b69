#!/bin/sh
# Top-level unit tests

cd "$(dirname "$0")/../../.." || exit 1
out=build/top/unit
mkdir -p "$out"
failed=0

run_test() {
  name=$1
  shift
  echo "unit $name: building"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$out/$name" \
      "tests/unit/top/${name}_tb.sv" "$@" > "$out/$name.build.log" 2>&1; then
    echo "unit $name: FAIL (build, see $out/$name.build.log)"
    failed=1
    return
  fi
  "$out/$name/V${name}_tb" > "$out/$name.log" 2>&1
  grep -v '^-' "$out/$name.log"
  if ! grep -q '^TEST PASS' "$out/$name.log"; then
    failed=1
  fi
}

run_test intake rtl/intake.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv
run_test collector rtl/collector.sv
run_test regs rtl/regs.sv
run_test fab_pipe rtl/fab_pipe.sv rtl/reset_sync.sv

# Build the whole top, package first
run_test top_clear rtl/svd_pkg.sv $(ls rtl/*.sv | grep -v svd_pkg) \
  tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv

if [ "$failed" -ne 0 ]; then
  echo "unit tests: FAIL"
  exit 1
fi
echo "unit tests: PASS"
