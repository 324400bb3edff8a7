#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${CHECKS_TEST_DIR:-build/checks/tests}
flow=${FLOW_DIR:-build/flow}
rm -rf "$build"
mkdir -p "$build"

failures=()

# Runs a command that must fail, and must say why in the expected words.
expect_command_failure() {
  local name=$1 pattern=$2
  shift 2
  local log="$build/$name.log"
  if "$@" > "$log" 2>&1; then
    echo "CHECK TEST FAIL $name passed on a bad input"
    failures+=("$name")
  elif ! grep -qE "$pattern" "$log"; then
    echo "CHECK TEST FAIL $name failed without '$pattern', see $log"
    failures+=("$name")
  else
    echo "CHECK TEST PASS $name: $(grep -m1 -E "$pattern" "$log")"
  fi
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  expect_command_failure "$name" "$pattern" make -s "$@"
}

for input in "$flow/place.def" "$flow/place.v" "$flow/p3p_ransac.scandef"; do
  if [ ! -s "$input" ]; then
    echo "CHECK TEST FAIL missing $input (run make place first)"
    exit 1
  fi
done

views="$flow/views"
signoff=${VIEWS_SIGNOFF:-build/signoff/p3p_ransac}
for input in "$views/sdc/p3p_ransac_func_ss.sdc" "$views/sdc/p3p_ransac_func_ff.sdc" "$views/arrival/func_ss.tsv" \
             "$views/timing/func_ss.tsv" "$views/timing/func_ff.tsv" \
             "$signoff/report.json" "$signoff/timing/func/SS/sta.tsv" "$signoff/timing/func/FF/sta.tsv"; do
  if [ ! -s "$input" ]; then
    echo "CHECK TEST FAIL missing $input (run make views after a sign-off run, named by VIEWS_SIGNOFF)"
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

  # A driving cell on the match stream alone leaves clk with no port driver to take out.
  sed 's/^\(set_driving_cell .*\) \[all_inputs\]$/\1 [get_ports match_*]/' constraints/func.sdc > "$build/match_driver.sdc"
  if cmp -s constraints/func.sdc "$build/match_driver.sdc"; then
    echo "CHECK TEST FAIL driving cell edit did not apply to constraints/func.sdc"
    failures+=("clock_tree_driver_edit")
  else
    expect_failure clock_tree_no_driver "FAIL: the driving cell lines of .* \(1\) add 0.00 ps to the clk register mean" \
      clock-tree-report "${clock_tree[@]}" CLOCK_TREE_SDC="$build/match_driver.sdc" CLOCK_TREE_PARASITICS="$signoff/parasitics"
  fi
fi

# WORST PATHS
# These cases read the routed database through the link of the clock tree cases.
if [ -s "$flow/final.odb" ]; then
  worst_paths=(WORST_PATHS_DB="$build/final.odb" WORST_PATHS_REPORT="$build/worst_paths/report.txt")

  # Parasitics that were never written.
  expect_failure worst_paths_no_spef "FAIL: cannot read parasitics" worst-paths \
    "${worst_paths[@]}" WORST_PATHS_PARASITICS="$build/no_parasitics"

  # Parasitics of one data net leave every worst path unannotated.
  expect_failure worst_paths_unannotated "FAIL: the net driven by .* has no parasitics" worst-paths \
    "${worst_paths[@]}" WORST_PATHS_PARASITICS="$build/data_net_only"

  # A database cut short.
  head -c 100000 "$flow/final.odb" > "$build/cut.odb"
  expect_failure worst_paths_cut_database "FAIL: database .*cut.odb not read" worst-paths \
    WORST_PATHS_DB="$build/cut.odb" WORST_PATHS_REPORT="$build/worst_paths/report.txt" \
    WORST_PATHS_PARASITICS="$signoff/parasitics"

  # Both clocks false-pathed leave nothing to report.
  { cat constraints/func.sdc; echo 'set_false_path -from [get_clocks {clk hclk}]'; } > "$build/no_paths.sdc"
  expect_failure worst_paths_none "FAIL: 0 setup paths timed at SS, 5 expected" worst-paths \
    "${worst_paths[@]}" WORST_PATHS_PARASITICS="$signoff/parasitics" FLOW_SDC="$build/no_paths.sdc"
fi

# CLOCK TRACE
# These cases read the routed database through the link of the clock tree cases.
if [ -s "$flow/final.odb" ]; then
  clock_trace=(CLOCK_TRACE_DB="$build/final.odb" CLOCK_TRACE_REPORT="$build/clock_trace/report.txt")

  # Parasitics of one data net leave the clock nets unannotated.
  expect_failure clock_trace_unannotated "FAIL: clock network driver .* has no parasitics" clock-trace \
    "${clock_trace[@]}" CLOCK_TRACE_PARASITICS="$build/data_net_only"

  # A region line that the reader does not know.
  printf 'REGIONS 1 ;\n    - regfile ( 0 0 ) ( 10 ) ;\nEND REGIONS\n' > "$build/bad_regions.def"
  expect_failure clock_trace_bad_region "FAIL: unparsed region line" clock-trace \
    "${clock_trace[@]}" CLOCK_TRACE_PARASITICS="$signoff/parasitics" CLOCK_TRACE_REGIONS="$build/bad_regions.def"

  # Both clocks false-pathed leave no path to trace.
  expect_failure clock_trace_none "FAIL: 0 setup paths of clk timed, 20 expected" clock-trace \
    "${clock_trace[@]}" CLOCK_TRACE_PARASITICS="$signoff/parasitics" FLOW_SDC="$build/no_paths.sdc"
fi

# ECO COMPARISON
# These cases compare the 1.0 sign-off run with the ECO's, or with faulty copies of it.
eco_signoff=${ECO_SIGNOFF:-build/signoff/p3p_ransac_eco}
if [ ! -s "$eco_signoff/report.json" ] || [ ! -s "$eco_signoff/timing/func/SS/sta.tsv" ]; then
  echo "CHECK TEST FAIL missing $eco_signoff (run make eco-signoff first)"
  failures+=("eco_compare_inputs")
else
  # Links the ECO run into a new folder, all but the named file.
  eco_copy() {
    local copy=$1 replaced=$2
    rm -rf "$copy"
    mkdir -p "$copy/timing/func/SS" "$copy/timing/func/FF"
    for file in report.json timing/func/SS/sta.tsv timing/func/FF/sta.tsv; do
      ln -s "$(realpath "$eco_signoff/$file")" "$copy/$file"
    done
    rm "$copy/$replaced"
  }

  # An after run without the fast corner's table.
  eco_copy "$build/eco_no_table" timing/func/FF/sta.tsv
  expect_command_failure eco_compare_no_table "eco_no_table/timing/func/FF/sta.tsv is missing" \
    python3 scripts/eco_compare.py "$signoff" "$build/eco_no_table"

  # The 1.0 run as the after run has no ECO counts.
  expect_command_failure eco_compare_no_counts "no figure cells_added" \
    python3 scripts/eco_compare.py "$signoff" "$signoff"

  # A report without the power figure.
  eco_copy "$build/eco_no_power" report.json
  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
    "$eco_signoff/report.json" "$build/eco_no_power/report.json"
  expect_command_failure eco_compare_no_power "no figure power_mw" \
    python3 scripts/eco_compare.py "$signoff" "$build/eco_no_power"

  # A slack row whose slack is not a number.
  eco_copy "$build/eco_unparsed" timing/func/SS/sta.tsv
  awk -F '\t' -v OFS='\t' '$1 == "slack" && !done { $5 = "n/a"; done = 1 } { print }' \
    "$eco_signoff/timing/func/SS/sta.tsv" > "$build/eco_unparsed/timing/func/SS/sta.tsv"
  expect_command_failure eco_compare_unparsed "eco_unparsed/timing/func/SS/sta.tsv:[0-9]+: slack row not understood" \
    python3 scripts/eco_compare.py "$signoff" "$build/eco_unparsed"

  # A table without the paths of the AHB ports.
  eco_copy "$build/eco_no_ahb" timing/func/SS/sta.tsv
  awk -F '\t' '!($1 == "slack" && ($6 ~ /^(ahb_|hresetn)/ || $7 ~ /^(ahb_|hresetn)/))' \
    "$eco_signoff/timing/func/SS/sta.tsv" > "$build/eco_no_ahb/timing/func/SS/sta.tsv"
  expect_command_failure eco_compare_no_group "no setup path in group ahb" \
    python3 scripts/eco_compare.py "$signoff" "$build/eco_no_ahb"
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


# DELIVERED CONSTRAINTS
# A port delay that still asks the timer session for the mean clock arrival.
sed 's/^set_output_delay {\*}$core_ref -max 470 $pose_outputs$/set_output_delay -clock clk -max [expr {470 - [mean_clock_arrival clk]}] $pose_outputs/' \
  constraints/func.sdc > "$build/arrival_call.sdc"
if cmp -s constraints/func.sdc "$build/arrival_call.sdc"; then
  echo "CHECK TEST FAIL arrival call mutation did not apply to constraints/func.sdc"
  failures+=("sdc_arrival_call_mutation")
else
  expect_command_failure sdc_arrival_call "refers to mean_clock_arrival" \
    python3 scripts/deliver_sdc.py "$build/arrival_call.sdc" "$views/arrival/func_ss.tsv" -o "$build/arrival_call_out.sdc"
fi

# TIMING OF THE DELIVERED VIEWS
# The match stream's late input delay moves by 100 ps at ss.
mkdir -p "$build/shifted_sdc"
cp "$views/sdc/p3p_ransac_func_ff.sdc" "$build/shifted_sdc/"
awk '$1 == "set_input_delay" && $4 == "-max" && $6 == "$match_inputs" { $5 += 100 } { print }' \
  "$views/sdc/p3p_ransac_func_ss.sdc" > "$build/shifted_sdc/p3p_ransac_func_ss.sdc"
if cmp -s "$views/sdc/p3p_ransac_func_ss.sdc" "$build/shifted_sdc/p3p_ransac_func_ss.sdc"; then
  echo "CHECK TEST FAIL shift did not apply to $views/sdc/p3p_ransac_func_ss.sdc"
  failures+=("views_timing_shift")
else
  expect_failure views_timing_shift "FAIL ss setup match" check-views-timing \
    VIEWS_TIMING_SDC_DIR="$build/shifted_sdc" VIEWS_TIMING_DIR="$build/shifted_timing" VIEWS_SIGNOFF="$signoff"
fi

# A sign-off run without the fast corner's timing report.
mkdir -p "$build/signoff/timing/func/SS"
ln -s "$(realpath "$signoff/report.json")" "$build/signoff/report.json"
ln -s "$(realpath "$signoff/timing/func/SS/sta.tsv")" "$build/signoff/timing/func/SS/sta.tsv"
ln -s "$(realpath "$signoff/parasitics")" "$build/signoff/parasitics"
expect_failure views_timing_no_report "timing/func/FF/sta.tsv is missing" check-views-timing \
  VIEWS_SIGNOFF="$build/signoff"

# A timing table with a slack that is not a number.
mkdir -p "$build/unparsed_timing"
cp "$views/timing/func_ss.tsv" "$build/unparsed_timing/"
awk -F '\t' -v OFS='\t' 'NR == 5 { $2 = "n/a" } { print }' "$views/timing/func_ff.tsv" > "$build/unparsed_timing/func_ff.tsv"
expect_failure views_timing_unparsed "func_ff.tsv:5: line not understood" check-views-timing \
  VIEWS_TIMING_DIR="$build/unparsed_timing" VIEWS_SIGNOFF="$signoff"

# HAND-OFF VIEWS
# These cases need the routed views and the boundary timing that make views leaves.
# Each runs the views check on a folder of links to the real views, with one view
# replaced by a faulty copy.
views=$flow/views
checks=$flow/views_check
views_ready=1
for input in "$views/lib/p3p_ransac_ss.lib" "$views/p3p_ransac.lef" "$views/p3p_ransac.v" \
             "$views/p3p_ransac_scan.txt" "$checks/boundary_ss.tsv" "$checks/abstract.log"; do
  if [ ! -s "$input" ]; then
    echo "CHECK TEST FAIL missing $input (run make views first)"
    failures+=("views_inputs")
    views_ready=0
  fi
done

# Links the real views into a new folder, all but the named view.
views_copy() {
  local copy=$1 replaced=$2
  rm -rf "$copy"
  cp -as "$(realpath "$views")" "$copy"
  rm "$copy/$replaced"
}

if [ $views_ready -eq 1 ]; then
  # A model whose clock-to-output arcs of pose_tvalid carry 25 ps more, as a driving
  # cell on the clock port would add, and whose clk tree paths carry the same.
  views_copy "$build/views_shifted" lib/p3p_ransac_ss.lib
  python3 - "$views/lib/p3p_ransac_ss.lib" "$build/views_shifted/lib/p3p_ransac_ss.lib" <<'PYTHON'
import re
import sys

source, target = sys.argv[1:]
lines = open(source).read().split("\n")
pin = kind = table = None
in_values = False
shifted = 0
for index, line in enumerate(lines):
    opened = re.match(r'\s*pin\("([^"]+)"\)', line)
    timing = re.search(r"timing_type : (\w+)", line)
    group = re.match(r"\s*(\w+)\(\w*\) \{", line)
    pin = opened.group(1) if opened else pin
    kind = timing.group(1) if timing else kind
    table = group.group(1) if group else table
    in_values = in_values or line.lstrip().startswith("values(")
    wanted = (pin, kind) in (("pose_tvalid", "rising_edge"), ("clk", "max_clock_tree_path"))
    if in_values and wanted and table in ("cell_rise", "cell_fall"):
        lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group(0)) + 25:.2f}", line)
        shifted += 1
    in_values = in_values and not line.rstrip().endswith(");")
open(target, "w").write("\n".join(lines))
print(f"{shifted} table rows shifted")
PYTHON
  expect_failure boundary_arc "boundary ss: pose_tvalid late rise" check-views \
    VIEWS_DIR="$build/views_shifted" VIEWS_CORNERS=ss
  expect_failure boundary_clock_tree "boundary ss: clk max_clock_tree_path" check-views \
    VIEWS_DIR="$build/views_shifted" VIEWS_CORNERS=ss

  # An abstract with one pin on a layer that the technology does not have.
  views_copy "$build/views_bad_layer" p3p_ransac.lef
  sed '0,/LAYER M5 ;/s//LAYER M10 ;/' "$views/p3p_ransac.lef" > "$build/views_bad_layer/p3p_ransac.lef"
  rm -rf "$build/views_bad_layer_checks"
  cp -as "$(realpath "$checks")" "$build/views_bad_layer_checks"
  rm "$build/views_bad_layer_checks/abstract.log"
  if ! make -s "$build/views_bad_layer_checks/abstract.log" VIEWS_DIR="$build/views_bad_layer" \
      VIEWS_CHECK_DIR="$build/views_bad_layer_checks" > "$build/abstract_read.log" 2>&1; then
    echo "CHECK TEST FAIL the abstract with a bad layer could not be read, see $build/abstract_read.log"
    failures+=("abstract_read")
  else
    expect_failure abstract_read "abstract.log: .*undefined layer" check-views \
      VIEWS_DIR="$build/views_bad_layer" VIEWS_CHECK_DIR="$build/views_bad_layer_checks"
  fi

  # An abstract whose first VDD strap lies 2 um off the drawn one.
  views_copy "$build/views_moved_strap" p3p_ransac.lef
  awk '/PIN VDD/ { supply = 1 } supply && $1 == "RECT" && !moved { $2 += 2; $4 += 2; moved = 1 } { print }' \
    "$views/p3p_ransac.lef" > "$build/views_moved_strap/p3p_ransac.lef"
  expect_failure lef_drawn "supply pin VDD is not the layout's" check-views VIEWS_DIR="$build/views_moved_strap"

  # A scan view with two neighbours of chain 2 listed the other way round.
  views_copy "$build/views_scan_order" p3p_ransac_scan.txt
  awk '$1 == "chain_2" && $2 == 10 { held = $3; flop = $4; next }
       $1 == "chain_2" && $2 == 11 { print $1, 10, held, $4; print $1, 11, $3, flop; next } { print }' \
    "$views/p3p_ransac_scan.txt" > "$build/views_scan_order/p3p_ransac_scan.txt"
  expect_failure scan_order "netlist: chain_2 position 10" check-views VIEWS_DIR="$build/views_scan_order"

  # A netlist in which the scan input of one flop of chain 2 is tied low.
  views_copy "$build/views_scan_cut" p3p_ransac.v
  python3 - "$views/p3p_ransac_scan.txt" "$views/p3p_ransac.v" "$build/views_scan_cut/p3p_ransac.v" <<'PYTHON'
import re
import sys

scan, netlist, cut = sys.argv[1:]
flops = [line.split()[3] for line in open(scan) if line.startswith("chain_2 ") and line.split()[1] == "500"]
lines = open(netlist).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.split()[1:2] == ["\\" + flops[0]])
for index in range(start, start + 10):
    if ".SI(" in lines[index]:
        lines[index] = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", lines[index])
        break
open(cut, "w").write("\n".join(lines))
print(f"chain_2 cut at {flops[0]}")
PYTHON
  expect_failure scan_cut_view "chain chain_2 reaches 0 scan inputs" check-views VIEWS_DIR="$build/views_scan_cut"
fi

# COMPACT DERIVATIVE
# The derivative's outline rules refuse the 1.0 outline, whose floorplan starts at 56%.
expect_command_failure compact_outline_on_release "does not round to 70%" \
  python3 scripts/check_floorplan.py "$flow/place.def" --scandef "$flow/p3p_ransac.scandef" \
  --settings flow/compact/settings.tcl --outline compact --floorplan "$flow/floorplan.def"

# A cell with no LEF size cannot be counted in the area budget.
sed 's/ SDFHx1_ASAP7_75t_L / SDFHx9_ASAP7_75t_L /' "$flow/floorplan.def" > "$build/unknown_cell.def"
expect_command_failure unit_area_unknown_cell "FAIL no LEF size for SDFHx9_ASAP7_75t_L" \
  python3 scripts/unit_area.py "$build/unknown_cell.def" \
  --lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"

# A 1.0 DEF that differs by one placement is not the signed-off database.
sed '0,/ PLACED ( \([0-9]*\) / s// PLACED ( 1\1 /' "$flow/final.def" > "$build/changed_final.def"
expect_failure def_digest_changed "FAIL 1.0 final DEF" def-digest-check DIGEST_DEF="$build/changed_final.def"

# The 1.1 and 2.0 digests are held to their own lines, and a level without a line fails.
expect_failure def_digest_other_level "FAIL 1.1 final DEF" def-digest-check DIGEST_LEVEL=1.1 DIGEST_DEF="$flow/final.def"
expect_failure def_digest_changed_compact "FAIL 2.1 final DEF" def-digest-check DIGEST_LEVEL=2.1 \
  DIGEST_DEF="$build/changed_final.def"
expect_failure def_digest_changed_grade "FAIL 3.0 final DEF" def-digest-check DIGEST_LEVEL=3.0 \
  DIGEST_DEF="$build/changed_final.def"
expect_failure def_digest_unknown_level "no final DEF for level" def-digest-check DIGEST_LEVEL=9.9

# The SRAM input report needs its database.
expect_failure sram_hold_no_database "cannot read the database" compact-sram-hold-one \
  SRAM_HOLD_TEST_DB="$build/missing.odb"

# The derivative's abstract with the last pose data bit one M4 track north of the 2.0 table.
compact_lef=${COMPACT_DIR:-build/compact}/views/p3p_ransac.lef
if [ ! -s "$compact_lef" ]; then
  echo "CHECK TEST FAIL missing $compact_lef (run make compact-views first)"
  failures+=("lef_pin_moved")
else
  awk '$1 == "PIN" && $2 == "pose_tdata[63]" { moving = 1 }
       moving && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.048); $5 = sprintf("%.3f", $5 + 0.048); moving = 0 }
       { print }' "$compact_lef" > "$build/moved_pin.lef"
  if cmp -s "$compact_lef" "$build/moved_pin.lef"; then
    echo "CHECK TEST FAIL pin move did not apply to $compact_lef"
    failures+=("lef_pin_moved")
  else
    expect_command_failure lef_pin_moved "FAIL pin pose_tdata\[63\] moved by \+0.048 um in y" \
      python3 scripts/compare_lef.py "$build/moved_pin.lef" --check runs/compact_2_0_lef.txt
  fi
fi

# The grade's abstract with a west pin one M6 track off the 1.1 table.
ghz_lef=${GHZ_DIR:-build/ghz}/views/p3p_ransac.lef
if [ ! -s "$ghz_lef" ]; then
  echo "CHECK TEST FAIL missing $ghz_lef (run make ghz-views first)"
  failures+=("ghz_lef_pin_moved")
else
  awk '$1 == "PIN" && $2 == "match_tdata[0]" { moving = 1 }
       moving && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.064); $5 = sprintf("%.3f", $5 + 0.064); moving = 0 }
       { print }' "$ghz_lef" > "$build/ghz_moved_pin.lef"
  if cmp -s "$ghz_lef" "$build/ghz_moved_pin.lef"; then
    echo "CHECK TEST FAIL pin move did not apply to $ghz_lef"
    failures+=("ghz_lef_pin_moved")
  else
    expect_command_failure ghz_lef_pin_moved "FAIL pin match_tdata\[0\] moved by \+0.064 um in y" \
      python3 scripts/compare_lef.py "$build/ghz_moved_pin.lef" --check runs/eco_1_1_lef.txt
  fi
fi

# The grade's leakage report needs its database, and its trace needs the 1 GHz clock.
expect_failure ghz_leakage_no_database "cannot read the database" ghz-leakage GHZ_DIR="$build/no_grade" \
  -o "$build/no_grade/final.odb"
expect_failure ghz_trace_850_mhz "clk has a period of 1176.* not 1000 ps" ghz-trace GHZ_SDC=constraints/func.sdc \
  GHZ_TRACE_REPORT="$build/ghz_trace.txt"

# Boundary tables that sampled one port fewer than the committed 2.0 tables.
mkdir -p "$build/boundary_short"
awk -F '\t' '!($1 == "port" && $3 == "match_tdata[63]")' runs/compact_2_0_boundary_ss.tsv \
  > "$build/boundary_short/boundary_ss.tsv"
cp runs/compact_2_0_boundary_ff.tsv "$build/boundary_short/"
expect_command_failure boundary_2_0_short "FAIL: ss: the two checks sampled other ports or arcs" \
  python3 scripts/compare_boundary.py runs/compact_2_0_boundary "$build/boundary_short" --ports 20

# EARLY STATIC IR DROP
# A workload activity line whose rate is not a number. The derivative's placed database
# is linked into the test folder and taken as it is (make -o), so that no layout stage runs.
compact_place=${COMPACT_DIR:-build/compact}/place.odb
if [ ! -s "$compact_place" ]; then
  echo "CHECK TEST FAIL missing $compact_place (run make compact-place first)"
  failures+=("early_ir_garbled")
else
  mkdir -p "$build/early_ir"
  ln -s "$(realpath "$compact_place")" "$build/early_ir/place.odb"
  printf '%s\n' 'set "::so::activity(ahb_hsel)" {31309 0.0135998}' 'set "::so::activity(ahb_hwrite)" {7827.24x 0.695656}' \
    > "$build/garbled_activity.tcl"
  expect_failure early_ir_garbled "garbled_activity.tcl:2: activity line not understood" compact-early-ir \
    -o "$build/early_ir/place.odb" COMPACT_DIR="$build/early_ir" COMPACT_EARLY_ACTIVITY="$build/garbled_activity.tcl"
fi

# SPARE CELLS
# A small generated layout with two full clusters passes the spare check. Each copy
# below carries one fault, made by a sed script on the layout, the scan definition or
# the floorplan, and must fail in the expected words.
spares="$build/spares"
if ! python3 tests/cases/spares/make_layout.py "$spares"; then
  echo "CHECK TEST FAIL the spare layout could not be generated"
  failures+=("spares_layout")
fi
spare_lefs=()
for lef in asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef; do
  spare_lefs+=(--lef "$FLOW_HOME/platforms/asap7/lef/$lef")
done

spare_check() {
  local layout=$1 scandef=$2 floorplan=$3
  shift 3
  python3 scripts/check_spares.py "$layout" --scandef "$scandef" --floorplan "$floorplan" "${spare_lefs[@]}" \
    --grade-settings flow/ghz/settings.tcl --base-utilization "$(cat "$spares/base_utilization")" "$@"
}

if ! spare_check "$spares/place.def" "$spares/p3p_ransac.scandef" "$spares/floorplan.def" > "$build/spares_clean.log" 2>&1; then
  echo "CHECK TEST FAIL the generated spare layout fails the spare check, see $build/spares_clean.log"
  failures+=("spares_clean")
fi

# Edits one input file of the clean layout and runs the check on the copy.
spare_case() {
  local name=$1 pattern=$2 file=$3 edit=$4
  shift 4
  local inputs=("$spares/place.def" "$spares/p3p_ransac.scandef" "$spares/floorplan.def")
  local index
  for index in 0 1 2; do
    if [ "$(basename "${inputs[$index]}")" = "$file" ]; then
      sed "$edit" "${inputs[$index]}" > "$spares/$name.$file"
      if cmp -s "${inputs[$index]}" "$spares/$name.$file"; then
        echo "CHECK TEST FAIL $name edit did not apply to $file"
        failures+=("$name")
        return
      fi
      inputs[$index]="$spares/$name.$file"
    fi
  done
  expect_command_failure "$name" "$pattern" spare_check "${inputs[@]}" "$@"
}

spare_case spare_in_regfile "spare_01_nand0 at \(30.024 10.260\) lies inside the register-file box" place.def \
  '/- spare_01_nand0 /s/( 28998 39690 ) FS/( 30024 10260 ) N/'
spare_case spare_in_halo "spare_01_buf0 lies within 0.54 um of u_hyp_store" place.def \
  '/- spare_01_buf0 /s/( 31158 40230 )/( 42876 40230 )/'
spare_case spare_tie_fanout "spare_00_low0 has 15 loads, over 14" place.def \
  '/- spare_00_low1 /s/ ( spare_00_aoi0 A1 )//; /- spare_00_low0 /s/ + USE SIGNAL ;/ ( spare_00_aoi0 A1 ) + USE SIGNAL ;/'
spare_case spare_cluster_incomplete "cluster 01 is incomplete: 14 cells, missing \['buf0'\]" place.def \
  '/- spare_01_buf0 /d; s/^COMPONENTS 45 ;/COMPONENTS 44 ;/; s/ ( spare_01_buf0 A )//'
spare_case spare_unknown_kind "spare_00_mux0 \(BUFx2_ASAP7_75t_L\) is of no known spare kind" place.def \
  's/spare_00_buf0/spare_00_mux0/'
spare_case spare_off_chain "spare_00_flop1 is on no chain of the scandef" p3p_ransac.scandef '/spare_00_flop1 /d'
spare_case spare_no_nets "DEF section NETS missing" place.def '/^NETS /,/^END NETS/d'
spare_case spare_unparsed "place.def:213: unparsed line" place.def '/- spare_00_inv0 /s/( 8424 29700 )/( 8424 )/'
spare_case spare_unparsed_scandef "scandef:12: unparsed line" p3p_ransac.scandef '12s/( IN SI )/( IN D )/'
spare_case spare_no_region "floorplan.def: DEF section REGIONS missing" floorplan.def '/^REGIONS /,/^END REGIONS/d'
spare_case spare_placed "spare_00_xor0 is PLACED, not FIXED" place.def '/- spare_00_xor0 /s/+ FIXED/+ PLACED/'
spare_case spare_off_site "spare_00_ao0 at \(10.584 30.240\) S is on no row site" place.def '/- spare_00_ao0 /s/ N ;$/ S ;/'
spare_case spare_span "cluster 00 has a cell [0-9.]+ um from its centre, over 5.0 um" place.def \
  '/- spare_00_buf0 /s/( 11124 30240 )/( 21114 30240 )/'
spare_case spare_slvt "spare flavour: spare_00_inv1 is INVx2_ASAP7_75t_SL" place.def \
  's/- spare_00_inv1 INVx2_ASAP7_75t_L/- spare_00_inv1 INVx2_ASAP7_75t_SL/'
spare_case spare_dont_use "spare_00_nor1 is NOR2xp33_ASAP7_75t_L, on the dont-use list" place.def \
  's/- spare_00_nor1 NOR2x1_ASAP7_75t_L/- spare_00_nor1 NOR2xp33_ASAP7_75t_L/'
spare_case spare_reach "1 control cells lie over 20 um from a full cluster" place.def \
  's/( 7992 28080 ) N/( 50004 4050 ) N/'
# A scan-link repeater that also feeds logic is a control cell again, and far away it fails.
spare_case spare_scan_repeater_logic "1 control cells lie over 20 um from a full cluster" place.def \
  's/- hold1 BUFx2_ASAP7_75t_L + PLACED ( 13014 31050 ) FS/- hold1 BUFx2_ASAP7_75t_L + PLACED ( 50004 4050 ) FS/; /- ahb_hwdata\[1\] (/s/ ( _001_ B )//; /- hold1_y /s/ + USE SIGNAL ;/ ( _001_ B ) + USE SIGNAL ;/'
spare_case spare_gate_output "spare_00_nand0/Y drives ahb_hwdata\[1\]" place.def \
  '/- ahb_hwdata\[1\] /s/ + USE SIGNAL ;/ ( spare_00_nand0 Y ) + USE SIGNAL ;/'
spare_case spare_on_clock "spare_00_inv0/A is on the clock net clk" place.def \
  '/- spare_00_low0 /s/ ( spare_00_inv0 A )//; /- clk (/s/ + USE SIGNAL ;/ ( spare_00_inv0 A ) + USE SIGNAL ;/'
spare_case spare_gated "spare_00_flop1/CLK passes the clock gate u_cfg_regs.u_gate.u_icg" place.def \
  '/- clk (/s/ ( spare_00_flop1 CLK )//; /- gclk_cfg /s/ + USE SIGNAL ;/ ( spare_00_flop1 CLK ) + USE SIGNAL ;/'
spare_case spare_clock_mix "spare_01_flop1 shifts on clk in chain_1, whose flops shift on hclk" place.def \
  '/- hclk (/s/ ( spare_01_flop1 CLK )//; /- clk (/s/ + USE SIGNAL ;/ ( spare_01_flop1 CLK ) + USE SIGNAL ;/'
spare_case spare_scan_enable "spare_01_flop0/SE is on ahb_hwdata\[1\], not on scan_en" place.def \
  '/- scan_en /s/ ( spare_01_flop0 SE )//; /- ahb_hwdata\[1\] /s/ + USE SIGNAL ;/ ( spare_01_flop0 SE ) + USE SIGNAL ;/'
spare_case spare_flop_output "spare_01_flop1/QN drives _001_/B, which is not a scan input" place.def \
  '/- ahb_hwdata\[1\] /s/ ( _001_ B )//; /- spare_01_flop1_scan /s/ + USE SIGNAL ;/ ( _001_ B ) + USE SIGNAL ;/'
spare_case spare_tie_load "spare_00_low1 of spare_00_tie1 reaches _001_/A, not an input of its cluster" place.def \
  '/- ahb_hwdata\[0\] /s/ ( _001_ A )//; /- spare_00_low1 /s/ + USE SIGNAL ;/ ( _001_ A ) + USE SIGNAL ;/'
spare_case spare_numbering "cluster numbers are not 00 to 01, \[1\] missing" place.def 's/spare_01_/spare_02_/g'

# A cluster recorded on another clock than its flops reach, the 3.0 figure given a
# point too low, and grade settings without the spare settings.
printf 'cluster\tunit\tclock\n00\tu_cfg_regs\thclk\n01\tu_ahb_slave\thclk\n' > "$spares/recorded.tsv"
expect_command_failure spare_recorded_clock "spare_00_flop0 is a sink of clk, cluster 00 is recorded on hclk" \
  spare_check "$spares/place.def" "$spares/p3p_ransac.scandef" "$spares/floorplan.def" --map "$spares/recorded.tsv"
expect_command_failure spare_utilization "starting utilization [0-9.]+% is [0-9.]+ points over" \
  spare_check "$spares/place.def" "$spares/p3p_ransac.scandef" "$spares/floorplan.def" \
  --base-utilization "$(awk '{ print $1 - 1 }' "$spares/base_utilization")"
printf 'source flow/settings.tcl\n' > "$spares/no_spare_settings.tcl"
expect_command_failure spare_no_settings "does not set spare_prefix, spare_control_area" \
  spare_check "$spares/place.def" "$spares/p3p_ransac.scandef" "$spares/floorplan.def" \
  --grade-settings "$spares/no_spare_settings.tcl"

# USED SPARES OF A METAL-ONLY CHANGE
# The generated layout with spare_00_nand0 taken off its tie onto a functional net.
# Marking passes when the change's list names it, and fails when the list and the
# layout disagree or a gate is half taken.
used="$build/used_spares"
mkdir -p "$used"
printf 'cluster\tunit\n00\tu_cfg_regs\n01\tu_ahb_slave\n' > "$used/map.tsv"
sed '/- spare_00_low0 /s/ ( spare_00_nand0 A ) ( spare_00_nand0 B )//; /- ahb_hwdata\[1\] (/s/ + USE SIGNAL ;/ ( spare_00_nand0 A ) ( spare_00_nand0 B ) + USE SIGNAL ;/' \
  "$spares/place.def" > "$used/one.def"
sed '/- spare_00_low0 /s/ ( spare_00_nor0 A ) ( spare_00_nor0 B )//; /- ahb_hwdata\[1\] (/s/ + USE SIGNAL ;/ ( spare_00_nor0 A ) ( spare_00_nor0 B ) + USE SIGNAL ;/' \
  "$used/one.def" > "$used/two.def"
sed '/- spare_00_low0 /s/ ( spare_00_nand0 A )//; /- ahb_hwdata\[1\] (/s/ + USE SIGNAL ;/ ( spare_00_nand0 A ) + USE SIGNAL ;/' \
  "$spares/place.def" > "$used/half.def"
printf 'fix spare_00_nand0\n' > "$used/nand.txt"
printf 'fix spare_00_nor0\n' > "$used/nor.txt"
mark_used() {
  python3 scripts/mark_used_spares.py "$used/map.tsv" --def "$1" --used "$2" --output "$used/marked.tsv"
}
if ! mark_used "$used/one.def" "$used/nand.txt" > "$build/used_spares_clean.log" 2>&1; then
  echo "CHECK TEST FAIL a correctly listed used spare fails the marking, see $build/used_spares_clean.log"
  failures+=("used_spares_clean")
fi
expect_command_failure used_spare_on_tie "used by the change but still on their ties in the DEF: \['spare_00_nor0'\]" \
  mark_used "$used/one.def" "$used/nor.txt"
expect_command_failure used_spare_unlisted "off their ties in the DEF but not used by the change: \['spare_00_nor0'\]" \
  mark_used "$used/two.def" "$used/nand.txt"
expect_command_failure used_spare_half "spare_00_nand0 has \['A'\] off its ties and the rest on them" \
  mark_used "$used/half.def" "$used/nand.txt"

# REGISTER MAP OF A METAL-ONLY CHANGE
# A small ladder and netlist: the map points the mask at its spare and the flag at its
# name with another suffix. A map without the spare, a register the ladder lacks and a
# name that two instances carry must fail.
cases=tests/cases/register_map
register_map() {
  python3 scripts/apply_register_map.py "${1:-$cases/ladder.txt}" --netlist "${2:-$cases/netlist.v}" \
    --registers "${3:-$cases/registers.tsv}" --used "${4:-$cases/used.txt}" --output "$build/register_map.txt"
}
if ! register_map > "$build/register_map_clean.log" 2>&1 || ! grep -q "spare_03_flop0" "$build/register_map.txt"; then
  echo "CHECK TEST FAIL the register map of the small case fails, see $build/register_map_clean.log"
  failures+=("register_map_clean")
fi
printf 'port spare_03_flop0\n' > "$build/register_map_used.txt"
expect_command_failure register_map_no_spare "mask: the change used no spare for it" \
  register_map "" "" "" "$build/register_map_used.txt"
grep -v '^u_regs.mask' "$cases/ladder.txt" > "$build/register_map_ladder.txt"
expect_command_failure register_map_not_in_ladder "registers of the map not in the ladder: \['u_regs.mask'\]" \
  register_map "$build/register_map_ladder.txt"
sed 's/^endmodule/  SDFHx1_ASAP7_75t_L \\u_regs.flag$_SDFF_PP0_  (.CLK(clk), .D(d), .QN());\nendmodule/' "$cases/netlist.v" \
  > "$build/register_map_two.v"
expect_command_failure register_map_two_names "u_regs.flag: .* 2 instances carry its name" \
  register_map "" "$build/register_map_two.v"

# MASK LAYERS OF A METAL-ONLY CHANGE
# A small generated pair whose change keeps to V1 and above passes, with the new cut's M1
# enclosure drawn inside an existing pin. Each faulty copy of the changed side must fail.
gds="$build/gds_compare"
if ! python3 tests/cases/gds_compare/make_layouts.py "$gds"; then
  echo "CHECK TEST FAIL the small layouts could not be generated"
  failures+=("gds_compare_layouts")
fi
gds_compare() {
  python3 scripts/compare_gds_layers.py "$1" "$2" --technology "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
    --first-changed V1 --top p3p_ransac --threads 1 --output "$gds/$(basename "$1" .gds)_$(basename "$2" .gds).txt"
}
if ! gds_compare "$gds/before.gds" "$gds/after.gds" > "$build/gds_compare_clean.log" 2>&1 \
    || ! grep -q "masks changed only at V1 and above: M2, V1$" "$build/gds_compare_clean.log"; then
  echo "CHECK TEST FAIL the small change from V1 up fails the layer comparison, see $build/gds_compare_clean.log"
  failures+=("gds_compare_clean")
fi
expect_command_failure gds_compare_m1 "FAIL 19/0 M1 changes as a mask: 1 polygons" \
  gds_compare "$gds/before.gds" "$gds/after_m1_square.gds"
expect_command_failure gds_compare_base "FAIL 7/0 GATE changes as a mask: 4 polygons" \
  gds_compare "$gds/before.gds" "$gds/after_gate_in_cell.gds"
expect_command_failure gds_compare_pin "FAIL 20/251 M2.PIN changes as a mask" \
  gds_compare "$gds/before.gds" "$gds/after_pin_moved.gds"
expect_command_failure gds_compare_label "FAIL 20/2 M2.LABEL: 2 labels differ" \
  gds_compare "$gds/before.gds" "$gds/after_label_moved.gds"
expect_command_failure gds_compare_die "FAIL die boundary differs" \
  gds_compare "$gds/before.gds" "$gds/after_die.gds"
expect_command_failure gds_compare_top "after_top_name.gds: top cell is p3p_ransac_3_2, not p3p_ransac" \
  gds_compare "$gds/before.gds" "$gds/after_top_name.gds"
expect_command_failure gds_compare_two_tops "after_stray_cell.gds: 2 top cells" \
  gds_compare "$gds/before.gds" "$gds/after_stray_cell.gds"
expect_command_failure gds_compare_unknown_layer "FAIL layer 63/0 is not in the technology's layer map" \
  gds_compare "$gds/before.gds" "$gds/after_unknown_layer.gds"
head -c 900 "$gds/before.gds" > "$gds/cut.gds"
expect_command_failure gds_compare_cut "cut.gds: Unexpected end-of-file" gds_compare "$gds/cut.gds" "$gds/after.gds"
expect_command_failure gds_compare_missing "missing.gds: Unable to open file" \
  gds_compare "$gds/before.gds" "$gds/missing.gds"

# ENDS THAT MOVED IN A METAL-ONLY CHANGE
# A small generated pair of releases with their worst-path reports, so that no timer
# runs. The read data bit moves on a rerouted net of its path, the pose bit by coupling
# to the new port net, and the mask flop is new. Faulty copies of one input must fail.
moves="$build/endpoint_moves"
if ! python3 tests/cases/endpoint_moves/make_case.py "$moves"; then
  echo "CHECK TEST FAIL the moved-ends case could not be generated"
  failures+=("endpoint_moves_case")
fi
endpoint_moves() {
  python3 scripts/endpoint_moves.py --label func_ss --require-traced --base-table "${3:-$moves/base.tsv}" \
    --new-table "${1:-$moves/new.tsv}" --base-spef "$moves/base.spef" --new-spef "${2:-$moves/new.spef}" \
    --touched "${4:-$moves/touched.txt}" --spares "$moves/spares.txt" \
    --base-paths "$moves/base_paths.txt" --new-paths "$moves/new_paths.txt" --output "$moves/moves.txt"
}
if ! endpoint_moves > "$build/endpoint_moves_clean.log" 2>&1 || ! grep -q \
    "5 listed beyond 5 ps or in one table only: 2 changed end, 1 changed path, 2 coupled, 0 not traced" \
    "$build/endpoint_moves_clean.log"; then
  echo "CHECK TEST FAIL the small moved-ends case is not traced in full, see $build/endpoint_moves_clean.log"
  failures+=("endpoint_moves_clean")
fi

# The new port net drawn without its coupling leaves the pose bit's two moves untraced.
sed 's/ 0\.0026$/ 0.0000/' "$moves/new.spef" > "$moves/uncoupled.spef"
if cmp -s "$moves/new.spef" "$moves/uncoupled.spef"; then
  echo "CHECK TEST FAIL coupling edit did not apply to $moves/new.spef"
  failures+=("endpoint_moves_untraced")
else
  expect_command_failure endpoint_moves_untraced "FAIL 2 ends not traced" endpoint_moves "" "$moves/uncoupled.spef"
fi

expect_command_failure endpoint_moves_no_table "table .*missing.tsv is missing" endpoint_moves "$moves/missing.tsv"
: > "$moves/empty.tsv"
expect_command_failure endpoint_moves_empty_table "table .*empty.tsv is empty" endpoint_moves "" "" "$moves/empty.tsv"
cut -f 1-4 "$moves/new.tsv" > "$moves/no_clock.tsv"
expect_command_failure endpoint_moves_no_column "no_clock.tsv:1: cannot parse" endpoint_moves "$moves/no_clock.tsv"
awk -F '\t' -v OFS='\t' 'NR == 4 { $2 = "n/a" } { print }' "$moves/new.tsv" > "$moves/unparsed.tsv"
expect_command_failure endpoint_moves_unparsed "unparsed.tsv:4: slack 'n/a' is not a number" \
  endpoint_moves "$moves/unparsed.tsv"

# A table from another run than the path reports.
awk -F '\t' -v OFS='\t' 'NR == 4 { $2 = "141.900" } { print }' "$moves/new.tsv" > "$moves/stale.tsv"
expect_command_failure endpoint_moves_stale_paths \
  "3.2 path to pose_tdata\[11\] \(setup\) has slack 141.300, not the table's 141.900" endpoint_moves "$moves/stale.tsv"

sed '$d' "$moves/new.spef" > "$moves/cut.spef"
expect_command_failure endpoint_moves_cut_spef "cut.spef is cut short: 6 nets but 5 ends" \
  endpoint_moves "" "$moves/cut.spef"
{ cat "$moves/touched.txt"; echo "_09999_"; } > "$moves/other_touched.txt"
expect_command_failure endpoint_moves_touched_missing "touched nets not in .*new.spef: _09999_" \
  endpoint_moves "" "" "" "$moves/other_touched.txt"

# CONES AGAINST THE UNCHANGED NETLIST
# The second netlist builds the first's gates again with the same function. The third
# takes a NAND2 for the pending flag's NOR2 on the same inputs, so that only the
# simulation tells the cones apart.
cones=tests/cases/cone_diff
mkdir -p "$build/cone_diff"
gunzip -c "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz" \
  > "$build/cone_diff/simple.lib"
sequential_lib="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
: > "$build/cone_diff/none.txt"
cone_diff() {
  python3 scripts/netlist_cone_diff.py "$cones/first.v" "$@"
}
if ! cone_diff "$cones/same.v" --lib "$build/cone_diff/simple.lib" --lib "$sequential_lib" \
    --expect "$build/cone_diff/none.txt" > "$build/cone_diff_clean.log" 2>&1; then
  echo "CHECK TEST FAIL the rebuilt netlist differs from the first, see $build/cone_diff_clean.log"
  failures+=("cone_diff_clean")
fi
expect_command_failure cone_diff_function "registers whose data cone differs in function: 1" \
  cone_diff "$cones/changed.v" --lib "$build/cone_diff/simple.lib" --lib "$sequential_lib" \
  --expect "$build/cone_diff/none.txt"
expect_command_failure cone_diff_not_found "expected to differ, but matches: u_pose_emit.irq" \
  cone_diff "$cones/same.v" --lib "$build/cone_diff/simple.lib" --lib "$sequential_lib" --expect "$cones/expected.txt"
expect_command_failure cone_diff_no_library "cannot read .*missing.lib: No such file" \
  cone_diff "$cones/same.v" --lib "$build/cone_diff/missing.lib" --lib "$sequential_lib"
expect_command_failure cone_diff_short_library "first.v:11: unknown cell NOR2xp33_ASAP7_75t_L" \
  cone_diff "$cones/same.v" --lib "$sequential_lib"
sed '/ _33_ /s/;$//' "$cones/same.v" > "$build/cone_diff/unparsed.v"
if cmp -s "$cones/same.v" "$build/cone_diff/unparsed.v"; then
  echo "CHECK TEST FAIL semicolon edit did not apply to $cones/same.v"
  failures+=("cone_diff_unparsed")
else
  expect_command_failure cone_diff_unparsed "unparsed.v:16: expected ;" \
    cone_diff "$build/cone_diff/unparsed.v" --lib "$build/cone_diff/simple.lib" --lib "$sequential_lib"
fi

if [ ${#failures[@]} -gt 0 ]; then
  echo "check tests failed: ${failures[*]}"
  exit 1
fi
echo "check tests passed"
