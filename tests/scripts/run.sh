#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${CHECKS_TEST_DIR:-build/checks/tests}
flow=${FLOW_DIR:-build/flow}
rm -rf "$build"
mkdir -p "$build"

failures=()

# Runs a make target that must fail, and must say why in the expected words.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log="$build/$name.log"
  if make -s "$@" > "$log" 2>&1; then
    echo "CHECK TEST FAIL $name passed on a bad input"
    failures+=("$name")
  elif ! grep -qE "$pattern" "$log"; then
    echo "CHECK TEST FAIL $name failed without '$pattern', see $log"
    failures+=("$name")
  else
    echo "CHECK TEST PASS $name: $(grep -m1 -E "$pattern" "$log")"
  fi
}

for input in "$flow/place.def" "$flow/place.v" "$flow/p3p_ransac.scandef"; do
  if [ ! -s "$input" ]; then
    echo "CHECK TEST FAIL missing $input (run make place first)"
    exit 1
  fi
done

# REGISTER FILE REPORT
# A layout whose register file cells carry another name has no register file.
sed 's/\bu_regfile\./x_regfile./g' "$flow/place.def" > "$build/no_regfile.def"
expect_failure regfile_missing "no cell is named under u_regfile" regfile-report \
  REGFILE_DB="$build/no_regfile.def" REGFILE_REPORT="$build/regfile_missing.txt"

# A layout without the microword's flops has no read path to report.
sed 's/u_sequencer\.uword\\\[/u_sequencer.spare\\[/g' "$flow/place.def" > "$build/no_read_path.def"
expect_failure regfile_no_path "0 of 40 microword read address flops found" regfile-report \
  REGFILE_DB="$build/no_read_path.def" REGFILE_REPORT="$build/regfile_no_path.txt"

# The cases below read a copy of the placed layout, so that make never rebuilds it
# for a changed constraint file.
cp "$flow/place.def" "$build/place.def"

# A layout without its synthesis netlist cannot tell the cells that the layout added.
expect_failure regfile_no_netlist "synthesis netlist .* not found" regfile-report \
  REGFILE_DB="$build/place.def" REGFILE_REPORT="$build/regfile_no_netlist.txt" REGFILE_NETLIST="$build/missing.v"

# A parasitics folder without the corner's file.
expect_failure regfile_no_parasitics "parasitics .*SS.spef not found" regfile-report \
  REGFILE_DB="$build/place.def" REGFILE_REPORT="$build/regfile_no_parasitics.txt" REGFILE_PARASITICS="$build"

# Each exception below touches a register-file path, and each must fail the report.
regfile_exception() {
  local name=$1 pattern=$2 line=$3
  { cat constraints/func.sdc; echo "$line"; } > "$build/$name.sdc"
  expect_failure "$name" "$pattern" regfile-report \
    REGFILE_DB="$build/place.def" REGFILE_REPORT="$build/$name.txt" REGFILE_SDC="$build/$name.sdc"
}
regfile_exception regfile_multicycle "is captured at 2352.0 ps, not 1176.0 ps" \
  'set_multicycle_path -setup 2 -to [get_pins {u_regfile.g_entry[3].word[5]$_DFF_P_/D}]'
regfile_exception regfile_max_delay "is under a max or min delay" \
  'set_max_delay 1000 -to [get_pins {g_lane[2].u_fma_lane.op_b[22]$_DFF_P_/D}]'
regfile_exception regfile_false_pair "exception may apply to register-file paths: set_false_path" \
  'set_false_path -from [get_cells {u_sequencer.uword[200]$_DFF_P_}] -to [get_pins {g_lane[2].u_fma_lane.op_b[21]$_DFF_P_/D}]'
regfile_exception regfile_false_end "1055 of 1056 write ends timed for setup" \
  'set_false_path -to [get_pins {u_regfile.g_entry[9].word[1]$_DFF_P_/D}]'
regfile_exception regfile_group "is in path group regfile_words" \
  'group_path -name regfile_words -to [get_pins {u_regfile.g_entry[4].word[*]$_DFF_P_/D}]'

# A clock of 700 ps leaves the read paths short of time.
sed 's/^create_clock -name clk -period 1176 /create_clock -name clk -period 700 /' constraints/func.sdc > "$build/regfile_slack.sdc"
expect_failure regfile_slack "misses by -[0-9.]+ ps" regfile-report \
  REGFILE_DB="$build/place.def" REGFILE_REPORT="$build/regfile_slack.txt" REGFILE_SDC="$build/regfile_slack.sdc"

# FOUR-STATE SIMULATION
# The result stream's last flag loses its reset, so it stays unknown while idle.
sed '/if (rst) begin/,/end else if (move)/{/pose_tlast  <= 1.b0;/d}' rtl/pose_emit.sv > "$build/pose_emit.sv"
if cmp -s rtl/pose_emit.sv "$build/pose_emit.sv"; then
  echo "CHECK TEST FAIL xcheck mutation did not apply to rtl/pose_emit.sv"
  failures+=("xcheck_mutation")
else
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  expect_failure xcheck_no_reset "XCHECK FAIL pose_tlast is x" xcheck \
    XCHECK_DIR="$build/xcheck" XCHECK_RTL="${rtl/rtl\/pose_emit.sv/$build/pose_emit.sv}"
fi

# SCAN SHIFT
# One flop in the middle of a chain takes its scan input from a constant.
link=$(python3 - "$flow/p3p_ransac.scandef" "$flow/place.v" "$build/cut.v" <<'PYTHON'
import re
import sys

scandef, netlist, cut = sys.argv[1:]
text = open(scandef).read()
body = text[text.index("- chain_2"):]
body = body[:body.index("STOP PIN")]
flops = re.findall(r"^\s+(\S+) \( IN SI \)", body, flags=re.M)
flop = flops[len(flops) // 2].replace("\\", "")
lines = open(netlist).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.split()[1:2] == ["\\" + flop])
for index in range(start, start + 10):
    if ".SI(" in lines[index]:
        lines[index] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[index])
        break
else:
    sys.exit(f"no SI pin on {flop}")
open(cut, "w").write("\n".join(lines))
print(flop)
PYTHON
)
if [ -z "$link" ]; then
  echo "CHECK TEST FAIL scan netlist could not be cut"
  failures+=("scan_cut")
else
  echo "scan chain 2 cut at $link"
  expect_failure scan_cut "SCAN FAIL chain 2 cycle" scan-shift \
    SCAN_DIR="$build/scan" SCAN_NETLIST="$build/cut.v"
fi

# CLOCK TREE REPORT
# These cases read the routed database, and a checkout without it fails them. The
# database is linked into the test folder so that make finds no rule for it and never
# starts the flow.
if [ ! -s "$flow/final.odb" ]; then
  echo "CHECK TEST FAIL missing $flow/final.odb (run make final first)"
  failures+=("clock_tree_database")
else
  ln -s "$(realpath "$flow/final.odb")" "$build/final.odb"
  clock_tree=(CLOCK_TREE_DB="$build/final.odb" CLOCK_TREE_REPORT="$build/clock_tree/report.txt")

  # Parasitics that were never written.
  expect_failure clock_tree_no_spef "FAIL: cannot read parasitics" clock-tree-report \
    "${clock_tree[@]}" CLOCK_TREE_PARASITICS="$build/no_parasitics"

  # Parasitics of one data net leave every clock net unannotated.
  mkdir -p "$build/data_net_only"
  cp tests/cases/back/data_net_only.spef "$build/data_net_only/SS.spef"
  expect_failure clock_tree_unannotated "FAIL: [0-9]+ clock network drivers without parasitics" clock-tree-report \
    "${clock_tree[@]}" CLOCK_TREE_PARASITICS="$build/data_net_only"

  # A fabric clock without a source port stays ideal.
  sed 's/^create_clock -name hclk -period 2500 \[get_ports hclk\]$/create_clock -name hclk -period 2500/' \
    constraints/func.sdc > "$build/virtual_hclk.sdc"
  if cmp -s constraints/func.sdc "$build/virtual_hclk.sdc"; then
    echo "CHECK TEST FAIL virtual clock edit did not apply to constraints/func.sdc"
    failures+=("clock_tree_virtual_edit")
  else
    expect_failure clock_tree_ideal "FAIL: clock hclk is ideal" clock-tree-report \
      "${clock_tree[@]}" CLOCK_TREE_SDC="$build/virtual_hclk.sdc" CLOCK_TREE_PARASITICS="$build/data_net_only"
  fi
fi

# PIN TABLE
# The last pose data bit moves two M4 tracks north of where the committed table has it.
final_def="$flow/final.def"
if [ ! -s "$final_def" ]; then
  echo "CHECK TEST FAIL missing $final_def (run make gds first)"
  failures+=("pin_moved")
else
  mkdir -p "$build/pin_moved"
  awk '$2 == "pose_tdata[63]" { moving = 1 }
       moving && $1 == "+" && $2 == "FIXED" { $5 += 96; moving = 0 }
       { print }
       /^END PINS/ { exit }' "$final_def" > "$build/pin_moved/final.def"
  if cmp -s <(awk '{ print } /^END PINS/ { exit }' "$final_def") "$build/pin_moved/final.def"; then
    echo "CHECK TEST FAIL pin move did not apply to $final_def"
    failures+=("pin_moved")
  else
    expect_failure pin_moved "PINS FAIL doc/pins.rst differs" pin-table-check \
      PIN_DEF="$build/pin_moved/final.def"
  fi
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "check tests failed: ${failures[*]}"
  exit 1
fi
echo "check tests passed"
