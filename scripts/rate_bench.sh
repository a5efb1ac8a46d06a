#!/bin/bash
# Blit rate bench at one lane count: scripts/rate_bench.sh LANES BUILD_DIR
set -euo pipefail

lanes=${1:?lane count (2 or 4)}
build=${2:?build folder}
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$here")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module blt_rate_tb -GLANES="$lanes" --Mdir "$build/obj" -o blt_rate_tb \
  -I"$here/tests/bench" "$here/model/fakeram_256x128.sv" $rtl \
  "$here/tb/blt_model_pkg.sv" "$here/tests/bench/blt_rate_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# Each source and destination case is a run of its own, to stay below the
# harness's cycle limit. The workload runs at the longest load latency that
# the specification allows at this lane count.
case $lanes in
  2) latency=200 ;;
  *) latency=50 ;;
esac
status=0
for test in attachment rgb565 ring workload; do
  "$build/obj/blt_rate_tb" +test=$test +latency=$latency > "$build/$test.log" 2>&1 || true
  grep -E "^rate |^workload|^FIGURE|^ERROR|BENCH" "$build/$test.log" || tail -5 "$build/$test.log"
  grep -q "^BENCH PASS" "$build/$test.log" || status=1
done

if [ $status -ne 0 ]; then
  echo "rate bench failed at $lanes lanes"
fi
exit $status
