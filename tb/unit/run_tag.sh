#!/bin/bash
# usage: run_tag.sh [banks] [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
banks=${1:-8}
seed=${2:-1}
build=$root/build/unit/tag/banks$banks
mkdir -p "$build"
export TMPDIR=/tmp

package=$root/rtl/tl1_pkg.sv
if [ "$banks" != 8 ]; then
  sed "s/localparam int BANKS = 8;/localparam int BANKS = $banks;/" "$root/rtl/tl1_pkg.sv" > "$build/tl1_pkg.sv"
  package=$build/tl1_pkg.sv
fi

rtl=(
  "$package"
  "$root/rtl/tl1_sram_128x64.sv"
  "$root/rtl/tl1_sram_rf128x64.sv"
  "$root/rtl/tl1_clock_gate.sv"
  "$root"/rtl/tl1_tag_*.sv
  "$root/rtl/tl1_tag.sv"
)
models=(
  "$root/tb/macros/fakeram7_128x64.sv"
  "$root/tb/macros/fakeregfile_128x64.sv"
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
)

verilator --lint-only -Wall -Wno-fatal --top-module tl1_tag "${rtl[@]}" "${models[@]}" 2> "$build/lint.log"
grep "^%Warning" "$build/lint.log" || true

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tl1_tag_tb -Mdir "$build/obj" -o tl1_tag_tb \
  "${rtl[@]}" "${models[@]}" "$root/tb/unit/tl1_tag_tb.sv" > "$build/build.log"

"$build/obj/tl1_tag_tb" +seed="$seed" | tee "$build/run.log"
