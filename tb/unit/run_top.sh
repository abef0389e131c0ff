#!/usr/bin/env bash
# unit bench of the top's scheduler, fill port and forward path, both revisions
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit/top}
seeds=${SEEDS:-3}
requests=${REQUESTS:-3000}
threads=${BENCH_THREADS:-4}

sources=(
  rtl/tl1_pkg.sv
  REV_PACKAGE
  rtl/tl1_clock_gate.sv
  tb/cells/ICGx1_ASAP7_75t_R.sv
  rtl/tl1_startup.sv
  rtl/tl1_head_queue.sv
  rtl/tl1_scheduler.sv
  rtl/tl1_fill_table.sv
  rtl/tl1_fill_port.sv
  rtl/tl1_forward.sv
  rtl/tl1_lane_merge.sv
  tb/unit/tl1_bank_model.sv
  tb/unit/tl1_top_tb.sv
)

passed=0
failed=0

for rev in base final; do
  out=$build/$rev
  mkdir -p "$out"
  files=()
  for source in "${sources[@]}"; do
    if [ "$source" = REV_PACKAGE ]; then
      files+=("$root/rtl/rev/$rev/tl1_rev_pkg.sv")
    else
      files+=("$root/$source")
    fi
  done
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tl1_top_tb --Mdir "$out/obj" -o tl1_top_tb "${files[@]}" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }

  runs=("+test=latency +requests=8" "+test=throughput +requests=400"
        "+test=throughput +requests=400 +credits=12 +credit_delay=3")
  for seed in $(seq 1 "$seeds"); do
    runs+=("+test=random +requests=$requests +seed=$seed" "+test=random +requests=$requests +stingy=1 +seed=$seed"
           "+test=random +requests=$requests +alias=40 +rate=100 +latency_max=8 +seed=$seed")
  done
  for args in "${runs[@]}"; do
    seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    log=$out/run_$(echo "$args" | tr -c 'a-z0-9=' '_').log
    # shellcheck disable=SC2086
    if "$out/obj/tl1_top_tb" +verilator+seed+${seed:-1} $args > "$log" 2>&1 && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass  $rev $args: $(grep -h '^test\|^latency\|^throughput' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      echo "FAIL  $rev $args (see $log)"
      grep -m 10 'ERROR\|Assertion\|%Error' "$log" || true
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
