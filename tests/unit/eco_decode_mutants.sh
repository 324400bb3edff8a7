#!/usr/bin/env bash
set -u

unit=$(cd "${1:-build/eco/unit}" && pwd) || exit 1
mutants=$unit/mutants
errors=0
missed=0

for path in rtl tb tests/unit/run_io.sh tests/unit/run_ctl.sh; do
  if [ ! -e "$unit/$path" ]; then
    echo "ERROR no $path in $unit"
    exit 1
  fi
done

# Copies rtl, tb and tests of the patched unit folder, without its results.
fresh_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$unit/rtl" "$unit/tb" "$unit/tests" "$copy/"
}

# Prints pass, fail or error for one bench from its script's output.
bench_result() {
  local script=$1
  local log=$2
  case $script in
    io)
      if grep -qx "PASS tb_ahb_slave" "$log"; then
        echo pass
      elif grep -q "^FAIL tb_ahb_slave (" "$log"; then
        echo fail
      else
        echo error
      fi
      ;;
    ctl)
      if grep -qx "RUN PASS cfg_regs" "$log"; then
        echo pass
      elif grep -q "^RUN FAIL cfg_regs" "$log"; then
        echo fail
      else
        echo error
      fi
      ;;
  esac
}

run_script() {
  local copy=$1
  local script=$2
  (cd "$copy" && bash "tests/unit/run_$script.sh") > "$copy/run_$script.log" 2>&1
  bench_result "$script" "$copy/run_$script.log"
}

# UNCHANGED COPY
baseline=$mutants/unchanged
fresh_copy "$baseline"
for script in io ctl; do
  result=$(run_script "$baseline" "$script")
  if [ "$result" != pass ]; then
    echo "ERROR unchanged copy: run_$script.sh bench $result (see $baseline/run_$script.log)"
    exit 1
  fi
done
echo "unchanged copy passes"

# MUTANTS
# Each line holds the mutant's name, the script that runs its bench, the file, and
# one or more sed expressions separated by " ;; ". Every expression must change the file.
mutant_list=$(cat <<'EOF'
ahb_last_word_12|io|rtl/ahb_slave.sv|s/(haddr\[10:2\] <= 9'd13)/(haddr[10:2] <= 9'd12)/
ahb_last_word_14|io|rtl/ahb_slave.sv|s/(haddr\[10:2\] <= 9'd13)/(haddr[10:2] <= 9'd14)/
cfg_frame_size_unmapped|ctl|rtl/cfg_regs.sv|/^      ADDR_FRAME_SIZE:   mapped = 1'b1;$/d ;; s/^      ADDR_BEST_INLIERS,$/      ADDR_BEST_INLIERS: mapped = 1'b1;/
cfg_next_word_mapped|ctl|rtl/cfg_regs.sv|s/^      ADDR_FRAME_SIZE:   mapped = 1'b1;$/      ADDR_FRAME_SIZE,\n      12'h038:           mapped = 1'b1;/
cfg_frame_size_write_error|ctl|rtl/cfg_regs.sv|s/acc_error <= access & ~mapped;/acc_error <= access \& (~mapped | (acc_write \& (acc_addr == ADDR_FRAME_SIZE)));/
cfg_frame_size_read_value|ctl|rtl/cfg_regs.sv|s/read_value = {21'd0, frame_size};/read_value = {22'd0, frame_size[9:0]};/
cfg_frame_size_read_low_bit|ctl|rtl/cfg_regs.sv|s/read_value = {21'd0, frame_size};/read_value = {21'd0, frame_size[10:1], 1'b0};/
cfg_frame_size_reset_value|ctl|rtl/cfg_regs.sv|s/^      frame_size   <= '0;$/      frame_size   <= 11'd1;/
cfg_frame_size_not_reset|ctl|rtl/cfg_regs.sv|/^      frame_size   <= '0;$/d
cfg_frame_size_written|ctl|rtl/cfg_regs.sv|s/^      frame_size   <= '0;$/&\n    end else if (write \&\& acc_addr == ADDR_FRAME_SIZE) begin\n      frame_size   <= acc_wdata[10:0];/
cfg_frame_size_write_clears|ctl|rtl/cfg_regs.sv|s/^      frame_size   <= '0;$/&\n    end else if (write \&\& acc_addr == ADDR_FRAME_SIZE) begin\n      frame_size   <= '0;/
cfg_frame_size_not_loaded|ctl|rtl/cfg_regs.sv|s/frame_size   <= result_points;/frame_size   <= frame_size;/
cfg_frame_size_unqualified|ctl|rtl/cfg_regs.sv|s/^      frame_size   <= '0;$/&\n    end else if (!result_valid) begin\n      frame_size   <= result_points;/
pkg_frame_size_address|ctl|rtl/p3p_pkg.sv|s/ADDR_FRAME_SIZE    = 12'h034;/ADDR_FRAME_SIZE    = 12'h03C;/
EOF
)

while IFS='|' read -r name script file expressions; do
  copy=$mutants/$name
  fresh_copy "$copy"

  changed=1
  remaining=$expressions
  while [ -n "$remaining" ]; do
    expression=${remaining%% ;; *}
    if [ "$expression" = "$remaining" ]; then
      remaining=
    else
      remaining=${remaining#* ;; }
    fi
    cp "$copy/$file" "$copy/before.sv"
    sed -i -e "$expression" "$copy/$file"
    if cmp -s "$copy/before.sv" "$copy/$file"; then
      echo "ERROR $name: sed changed nothing in $file ($expression)"
      changed=0
    fi
    rm -f "$copy/before.sv"
  done
  diff -u "$unit/$file" "$copy/$file" > "$copy/mutant.diff"
  if [ $changed -eq 0 ]; then
    errors=$((errors + 1))
    continue
  fi

  result=$(run_script "$copy" "$script")
  case $result in
    fail)
      echo "caught $name"
      ;;
    pass)
      echo "MISSED $name"
      missed=$((missed + 1))
      ;;
    *)
      echo "ERROR $name: bench did not run (see $copy/run_$script.log)"
      errors=$((errors + 1))
      ;;
  esac
done <<< "$mutant_list"

count=$(grep -c . <<< "$mutant_list")
echo "decode mutants: $count, missed $missed, errors $errors"
[ $missed -eq 0 ] && [ $errors -eq 0 ]
