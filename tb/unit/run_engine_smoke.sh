#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source_dir=${1:-rtl}
out=${ENGINE_OUT:-$root/build/engine}
mkdir -p "$out"

python3 tb/unit/engine_vectors.py "$out/vectors" > /dev/null
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$source_dir")

# the clock gate cell comes from the kit's simulation model
iverilog -g2012 -Wno-timescale -s engine_smoke_tb -o "$out/engine_smoke.vvp" $rtl tb/fakeregfile_128x64.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/unit/engine_smoke_tb.sv \
  2> "$out/engine_smoke.build.log"
vvp -n "$out/engine_smoke.vvp" +vectors="$out/vectors" | tee "$out/engine_smoke.log"
grep -q "^[0-9]* passed, 0 failed$" "$out/engine_smoke.log"
