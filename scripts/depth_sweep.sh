#!/bin/bash
# Workload run at STAGE_DEPTH 1, 2 and 3, each from a copy of the RTL with that default
set -euo pipefail
out=${1:-build/ilkn_bridge/depth}
files=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
bench="tb/ilkn_ref_model.sv tb/ilkn_tb_pkg.sv tb/ilkn_bridge_tb.sv"
status=0

for depth in 1 2 3; do
  dir=$out/$depth
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i -E "s/(parameter int STAGE_DEPTH = )[0-9]+/\1$depth/" "$dir/rtl/ilkn_bridge.sv"
  grep -q "parameter int STAGE_DEPTH = $depth" "$dir/rtl/ilkn_bridge.sv" || { echo "depth $depth: parameter not found"; exit 1; }
  copied=$(for file in $files; do echo "$dir/$file"; done)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j 4 --top-module ilkn_bridge_tb --Mdir "$dir/obj" -o bench -y "$dir/rtl" \
    $copied sim/*.sv $bench > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
  "$dir/obj/bench" +test=workload +period_ns=0.941176 > "$dir/workload.log" 2>&1 || true
  verdict=$(grep -v '^- ' "$dir/workload.log" | grep -v '^FIGURE' | grep -v '^ *$' | tail -1)
  rate=$(grep '^FIGURE line_rate_pct' "$dir/workload.log" | awk '{print $3}')
  printf 'STAGE_DEPTH %s: line_rate_pct %s, %s\n' "$depth" "${rate:-none}" "$verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
