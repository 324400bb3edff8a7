#!/usr/bin/env bash
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: run.sh OUT_DIR DESIGN_JSON [CLK_PERIOD_NS]"
  exit 2
fi
out=$1
design=$2
here=$(cd "$(dirname "$0")" && pwd)
if [ -z "${CYCLE_TRACE_SIMULATE:-}" ]; then
  echo "TRACE FAIL no simulator command in CYCLE_TRACE_SIMULATE"
  exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# SOURCES
if ! design_period=$(python3 "$here/sources.py" "$design" "$out" "$here/monitor.sv"); then
  echo "$design_period"
  exit 1
fi
period=${3:-$design_period}

# SIMULATION
# The workload test with the monitor as a second top. A run that ends without the bench's
# pass line, its figures or the monitor's phases fails in the table step.
status=0
(cd "$out" && $CYCLE_TRACE_SIMULATE files.f +test=workload +period_ns="$period") > "$out/sim.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '^(ERROR|BENCH|TRACE ERROR)' "$out/sim.log" | head -5
  echo "TRACE FAIL simulation exit $status, see $out/sim.log"
  exit 1
fi

# PHASE TABLE
python3 "$here/phase_table.py" "$out/sim.log" --period "$period" --output "$out/phases.tsv"
