#!/bin/sh
# Builds and runs the datapath bench from the repository root. DEPTH=n builds it with a
# write buffer of n entries instead of the package's FIFO_DEPTH.
set -e
build=build/dp/unit${DEPTH:+_depth$DEPTH}
mkdir -p "$build"
python3 tests/unit/dp/make_streams.py
if [ -n "$DEPTH" ]; then
  sed "s/FIFO_DEPTH = [0-9]*;/FIFO_DEPTH = $DEPTH;/" rtl/ilv_pkg.sv > "$build/ilv_pkg.sv"
else
  cp rtl/ilv_pkg.sv "$build/ilv_pkg.sv"
fi
sed "s|^rtl/ilv_pkg.sv$|$build/ilv_pkg.sv|" tests/unit/dp/files.f > "$build/files.f"
verilator --binary --timing -j 8 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module dp_tb -Mdir "$build" -f "$build/files.f" -o dp_tb > "$build/verilator.log" 2>&1 \
  || { tail -40 "$build/verilator.log"; exit 1; }
"$build/dp_tb" +verilator+error+limit+20 "$@" | tee "$build/run.log"
grep -q "^DP PASS" "$build/run.log"
