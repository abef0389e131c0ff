#!/bin/sh
# usage: tb/unit/run_periph.sh [base|final] [seed ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
revision=${1:-base}
[ $# -gt 0 ] && shift
seeds=${*:-1 2 3}
threads=${BENCH_THREADS:-4}
build=$root/build/unit/periph/$revision
mkdir -p "$build"
export TMPDIR=/tmp

verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module tl1_periph_tb -Mdir "$build" -o tl1_periph_tb \
  "$root/rtl/tl1_pkg.sv" \
  "$root/rtl/rev/$revision/tl1_rev_pkg.sv" \
  "$root/tb/cells/AO22x2_ASAP7_75t_R.sv" \
  "$root/tb/cells/BUFx4_ASAP7_75t_R.sv" \
  "$root/rtl/tl1_clock_wrapper.sv" \
  "$root/rtl/tl1_reset_tree.sv" \
  "$root/rtl/tl1_request_register.sv" \
  "$root/rtl/tl1_miss_queue.sv" \
  "$root/rtl/tl1_regs.sv" \
  "$root/tb/unit/tl1_periph_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

for seed in $seeds; do
  echo "revision $revision seed $seed"
  "$build/tl1_periph_tb" +verilator+rand+reset+2 +verilator+seed+"$seed"
done
