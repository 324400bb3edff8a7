#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${DP_BUILD:-build/dp/unit}
jobs=${DP_JOBS:-4}
mkdir -p "$build"

failures=()

# VECTORS
# The committed vectors must match what the model gives today.
for name in fma_lane fdivsqrt fcmp; do
  if ! ${PYTHON:-python3} "tests/cases/$name/generate.py" "$build/$name.vectors.hex" > /dev/null \
      || ! cmp -s "$build/$name.vectors.hex" "tests/cases/$name/vectors.hex"; then
    echo "VECTORS FAIL $name (tests/cases/$name/vectors.hex differs from the model)"
    failures+=("vectors:$name")
  else
    echo "VECTORS PASS $name"
  fi
done

# TESTBENCHES
build_bench() {
  local name=$1
  shift
  rm -rf "$build/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "${name}_tb" -Mdir "$build/$name" rtl/p3p_pkg.sv "$@" "tests/unit/$name/${name}_tb.sv" \
      > "$build/$name.build.log" 2>&1; then
    echo "BUILD FAIL $name (see $build/$name.build.log)"
    failures+=("build:$name")
    return 1
  fi
}

run_pass() {
  local name=$1
  local log="$build/$name.log"
  if ! timeout 600 "$build/$name/V${name}_tb" > "$log" 2>&1 || ! grep -q "^$name: PASS" "$log"; then
    echo "RUN FAIL $name (see $log)"
    failures+=("run:$name")
    return
  fi
  echo "RUN PASS $(grep "^$name: PASS" "$log")"
}

# A spoiled run passes only when the bench stops with an error of its own.
run_spoiled() {
  local name=$1
  local argument=$2
  local log="$build/$name.spoiled.${argument#+}.log"
  if timeout 600 "$build/$name/V${name}_tb" "$argument" > "$log" 2>&1; then
    echo "SPOILED FAIL $name $argument: the bench passed (see $log)"
    failures+=("spoiled:$name")
  elif ! grep -q "ERROR\|Assertion failed" "$log"; then
    echo "SPOILED FAIL $name $argument: no check fired (see $log)"
    failures+=("spoiled:$name")
  else
    echo "SPOILED PASS $name $argument: the bench failed as it must"
  fi
}

if build_bench fma_lane rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/fma_lane.sv; then
  run_pass fma_lane
  run_spoiled fma_lane +corrupt=17
fi
if build_bench fdivsqrt rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/fdivsqrt.sv; then
  run_pass fdivsqrt
  run_spoiled fdivsqrt +corrupt=23
fi
if build_bench fcmp rtl/fcmp.sv; then
  run_pass fcmp
  run_spoiled fcmp +corrupt=31
fi
if build_bench regfile rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv rtl/regfile.sv; then
  run_pass regfile
  run_spoiled regfile +corrupt=300
  run_spoiled regfile +conflict=500
fi

if [ ${#failures[@]} -ne 0 ]; then
  echo "datapath units: FAIL (${failures[*]})"
  exit 1
fi
echo "datapath units: PASS"
