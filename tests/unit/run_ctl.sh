#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${CTL_BUILD:-build/ctl/unit}
jobs=${CTL_JOBS:-4}
mkdir -p "$build"

failures=()

# LINT
# A single unit leaves most constants of the shared package unused, so unused
# parameters are not reported where the package is read.
lint() {
  local name=$1
  shift
  if ! verilator --lint-only -Wall "$@" > "$build/$name.lint.log" 2>&1; then
    echo "LINT FAIL $name (see $build/$name.lint.log)"
    failures+=("lint:$name")
  else
    echo "LINT PASS $name"
  fi
}

lint prosac_sampler -Wno-UNUSEDPARAM rtl/p3p_pkg.sv rtl/prosac_sampler.sv
lint sprt_unit rtl/sprt_unit.sv
lint pose_emit rtl/pose_emit.sv
lint cfg_regs -Wno-UNUSEDPARAM rtl/p3p_pkg.sv rtl/cfg_regs.sv

# TESTBENCHES
bench() {
  local name=$1
  shift
  local log="$build/$name.log"
  rm -rf "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "${name}_tb" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "BUILD FAIL $name (see $build/$name.build.log)"
    failures+=("build:$name")
    return
  fi
  if ! timeout 600 "$build/$name/V${name}_tb" > "$log" 2>&1; then
    echo "RUN FAIL $name (see $log)"
    failures+=("run:$name")
    return
  fi
  if ! grep -q "^$name: PASS" "$log"; then
    echo "RUN FAIL $name: no pass line (see $log)"
    failures+=("run:$name")
    return
  fi
  grep "^$name:" "$log" | grep -v PASS
  echo "RUN PASS $name"
}

bench prosac_sampler rtl/p3p_pkg.sv rtl/prosac_sampler.sv tests/unit/prosac_sampler/prosac_sampler_tb.sv
bench sprt_unit rtl/sprt_unit.sv tests/unit/sprt_unit/sprt_unit_tb.sv
bench pose_emit rtl/pose_emit.sv tests/unit/pose_emit/pose_emit_tb.sv
bench cfg_regs rtl/p3p_pkg.sv rtl/cfg_regs.sv tests/unit/cfg_regs/cfg_regs_tb.sv

if [ ${#failures[@]} -ne 0 ]; then
  echo "control units: FAIL (${failures[*]})"
  exit 1
fi
echo "control units: PASS"
