#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit/bank"
what=${1:-all}
seed=${SEED:-1}
cycles=${CYCLES:-20000}
threads=${BENCH_THREADS:-4}
export TMPDIR=/tmp

cd "$root"
mkdir -p "$build"

rtl=(
  rtl/tl1_clock_gate.sv
  rtl/tl1_sram_256x128.sv
  rtl/tl1_bank_write_buffer.sv
  rtl/tl1_bank_arbiter.sv
  rtl/tl1_bank_slice.sv
  rtl/tl1_bank_texel_select.sv
  rtl/tl1_bank.sv
)
models=(
  tb/macros/fakeram_256x128.sv
  tb/cells/ICGx1_ASAP7_75t_R.sv
)

# size 4 elaborates from a copy of the package with BANKS changed
mkdir -p "$build/banks4"
sed 's/localparam int BANKS = 8;/localparam int BANKS = 4;/' rtl/tl1_pkg.sv > "$build/banks4/tl1_pkg.sv"
grep -q 'BANKS = 4;' "$build/banks4/tl1_pkg.sv"

package() {
  if [ "$1" = 8 ]; then
    echo rtl/tl1_pkg.sv
  else
    echo "$build/banks4/tl1_pkg.sv"
  fi
}

# unused by design: scan and test pins until chains are stitched, the half bit at size 8,
# the buffer data in the base revision, and package constants of other partitions
cat > "$build/waivers.vlt" <<'EOF'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/tl1_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_bank.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_bank.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_bank.sv" -match "*'gr_line'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_bank_slice.sv" -match "*'match_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_bank_slice.sv" -match "*'held_data'*"
EOF

lint() {
  local rev=$1
  echo "lint: size 8, $rev"
  verilator --lint-only -Wall --top-module tl1_bank "$build/waivers.vlt" \
    rtl/tl1_pkg.sv "rtl/rev/$rev/tl1_rev_pkg.sv" "${rtl[@]}" "${models[@]}"
  # at size 4 the upper grant, retire and word bits are unused
  echo "lint: size 4, $rev"
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module tl1_bank "$build/waivers.vlt" \
    "$(package 4)" "rtl/rev/$rev/tl1_rev_pkg.sv" "${rtl[@]}" "${models[@]}"
}

simulate() {
  local rev=$1
  local banks=$2
  local dir="$build/$rev-$banks"
  echo "simulate: size $banks, $rev"
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tl1_bank_tb -Mdir "$dir" -o tl1_bank_tb \
    "$(package "$banks")" "rtl/rev/$rev/tl1_rev_pkg.sv" "${rtl[@]}" "${models[@]}" \
    tb/unit/tl1_bank_tb.sv > "$dir.build.log" 2>&1 || { tail -40 "$dir.build.log"; exit 1; }
  "$dir/tl1_bank_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" "+cycles=$cycles" | tee "$dir.log"
}

case "$what" in
  lint)
    lint base
    lint final
    ;;
  base|final)
    simulate "$what" 8
    simulate "$what" 4
    ;;
  all)
    lint base
    lint final
    for rev in base final; do
      simulate "$rev" 8
      simulate "$rev" 4
    done
    ;;
  *)
    echo "usage: $0 [lint|base|final|all]" >&2
    exit 2
    ;;
esac
