#!/bin/sh
# Build and run the top-level testbench

set -e
cd "$(dirname "$0")/.."

if [ $# -eq 0 ]; then
  echo "usage: tb/run.sh +test=NAME [+seed=N] [+case=NAME] [+casedir=DIR]"
  echo "RTL_FILES replaces the RTL file list and BUILD_DIR the build folder."
  exit 1
fi

build=${BUILD_DIR:-build/tb/obj}
mkdir -p "$build"

# Collect the RTL files
if [ -n "$RTL_FILES" ]; then
  rtl="$RTL_FILES"
elif [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
fi

# Build
echo "run.sh: building the testbench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module limpkin_svd_tb --Mdir "$build" -o limpkin_svd_tb \
  --build-jobs 3 -O1 --timescale 1ns/1ps -Wno-TIMESCALEMOD \
  $rtl tb/models/*.sv tb/limpkin_svd_tb.sv > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    exit 1
  }

# Run
echo "run.sh: running $*"
"$build/limpkin_svd_tb" "$@" +period_ns=1.25
