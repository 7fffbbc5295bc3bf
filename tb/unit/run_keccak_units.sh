#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${KECCAK_OUT:-$root/build/keccak}
mkdir -p "$out"

python3 "$root/tb/unit/keccak_vectors.py" "$out/keccak_vectors.hex"
python3 "$root/tb/unit/sampler_vectors.py" "$out/sampler_vectors.hex"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module keccak_unit_tb -Mdir "$out/keccak_unit" -o keccak_unit \
  "$rtl/keccak.sv" "$rtl/keccak_round.sv" "$root/tb/unit/keccak_unit_tb.sv" > "$out/keccak_unit.log"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sampler_unit_tb -Mdir "$out/sampler_unit" -o sampler_unit \
  "$rtl/keccak.sv" "$rtl/keccak_round.sv" "$rtl/sampler.sv" "$root/tb/unit/sampler_unit_tb.sv" > "$out/sampler_unit.log"

status=0
"$out/keccak_unit/keccak_unit" +vectors="$out/keccak_vectors.hex" || status=1
"$out/sampler_unit/sampler_unit" +vectors="$out/sampler_vectors.hex" || status=1
exit $status
