#!/bin/bash
# Lints the interface, memory and crossing RTL and runs its unit benches.
set -u
cd "$(dirname "$0")/../.."

out=build/io/unit
icg_model=${ICG_MODEL:-tb/models/ICGx1_ASAP7_75t_L.sv}
failed=0
mkdir -p "$out"

if [ ! -f "$icg_model" ]; then
  echo "FAIL no clock gate model at $icg_model (set ICG_MODEL)"
  exit 1
fi

# LINT
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "$@" > "$out/lint_$top.log" 2>&1; then
    echo "PASS lint $top"
  else
    echo "FAIL lint $top (see $out/lint_$top.log)"
    failed=1
  fi
}

lint sync_2ff rtl/sync_2ff.sv
lint reset_sync rtl/reset_sync.sv
lint clock_gate rtl/clock_gate.sv "$icg_model"
lint sram_sp_256x64 rtl/sram_sp_256x64.sv tb/models/fakeram_256x64.v
lint sram_sp_256x128 rtl/sram_sp_256x128.sv tb/models/fakeram_256x128.v
lint ahb_slave rtl/ahb_slave.sv
lint cdc_handshake rtl/cdc_handshake.sv rtl/sync_2ff.sv
lint match_ingest rtl/p3p_pkg.sv rtl/match_ingest.sv
lint corr_store rtl/corr_store.sv rtl/clock_gate.sv rtl/sram_sp_256x64.sv rtl/sram_sp_256x128.sv \
  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v "$icg_model"
lint hyp_store rtl/hyp_store.sv rtl/clock_gate.sv rtl/sram_sp_256x64.sv tb/models/fakeram_256x64.v "$icg_model"

# BENCHES
bench() {
  local top=$1
  shift
  local dir=$out/$top
  rm -rf "$dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$dir" "$@" > "$out/build_$top.log" 2>&1; then
    echo "FAIL build $top (see $out/build_$top.log)"
    failed=1
    return
  fi
  timeout 300 "$dir/V$top" > "$out/$top.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$out/$top.log" \
     && [ "$(grep -v '^- ' "$out/$top.log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "PASS $top"
  else
    echo "FAIL $top (exit $status, see $out/$top.log)"
    grep "BENCH FAIL" "$out/$top.log" | head -n 5
    failed=1
  fi
}

bench tb_ahb_slave tests/unit/ahb_slave/tb_ahb_slave.sv \
  rtl/ahb_slave.sv rtl/cdc_handshake.sv rtl/sync_2ff.sv rtl/reset_sync.sv

bench tb_match_ingest rtl/p3p_pkg.sv tests/unit/match_ingest/tb_match_ingest.sv \
  rtl/match_ingest.sv rtl/corr_store.sv rtl/clock_gate.sv rtl/sram_sp_256x64.sv rtl/sram_sp_256x128.sv \
  rtl/reset_sync.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v "$icg_model"

bench tb_hyp_store tests/unit/hyp_store/tb_hyp_store.sv \
  rtl/hyp_store.sv rtl/clock_gate.sv rtl/sram_sp_256x64.sv rtl/reset_sync.sv \
  tb/models/fakeram_256x64.v "$icg_model"

exit $failed
