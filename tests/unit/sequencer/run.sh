#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
lanes=${LANES:-3}
out=build/gen/sequencer_tb_l$lanes
mkdir -p "$out"
top=${SEQUENCER_TOP:-rtl/p3p_ransac.sv}
files="rtl/p3p_pkg.sv rtl/p3p_ucode_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/p3p_pkg.sv\|rtl/p3p_ucode_pkg.sv\|rtl/p3p_ransac.sv') $top tb/models/*"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sequencer_tb -GLANES="$lanes" \
  -Mdir "$out" -o sequencer_tb $files tests/unit/sequencer/sequencer_tb.sv > "$out/build.log" 2>&1
"$out/sequencer_tb" | tee "$out/run.log"
grep -q '^SEQUENCER PASS' "$out/run.log"
