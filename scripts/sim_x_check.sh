#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${XCHECK_OUT:-build/small/xcheck}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"
if ! iverilog -g2012 -Wno-timescale -s xcheck_tb -o "$out/xcheck.vvp" \
    tb/xcheck_tb.sv "$rtl"/*.sv tb/fakeregfile_128x64.sv "$cells" 2> "$out/compile.log"; then
  cat "$out/compile.log"
  exit 1
fi
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^xcheck: [0-9]* passed, 0 failed$" "$out/xcheck.log"
