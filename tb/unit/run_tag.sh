#!/usr/bin/env bash
# unit bench of the tag partition at both sizes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/tag
seeds=${SEEDS:-2}
sizes=${SIZES:-8 4}
threads=${BENCH_THREADS:-4}
export TMPDIR=/tmp

cd "$root"
mkdir -p "$build"

# unused by design: scan and test pins until chains are stitched, the FIFO word's spare bits,
# the tag bits of the read stage, the low way bit at the word select, and other partitions' constants
cat > "$build/waivers.vlt" <<'EOF'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/tl1_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_tag.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_tag.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_tag_fifo.sv" -match "*'read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_tag_lookup.sv" -match "*'read_line_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tl1_tag_ram.sv" -match "*'write_way'*"
EOF

models=(
  tb/macros/fakeram7_128x64.sv
  tb/macros/fakeregfile_128x64.sv
  tb/cells/ICGx1_ASAP7_75t_R.sv
)

passed=0
failed=0

for banks in $sizes; do
  out=$build/banks$banks
  mkdir -p "$out"

  # other sizes elaborate from a copy of the package with BANKS changed
  package=rtl/tl1_pkg.sv
  if [ "$banks" != 8 ]; then
    sed "s/localparam int BANKS = 8;/localparam int BANKS = $banks;/" rtl/tl1_pkg.sv > "$out/tl1_pkg.sv"
    grep -q "BANKS = $banks;" "$out/tl1_pkg.sv"
    package=$out/tl1_pkg.sv
  fi

  rtl=(
    "$package"
    rtl/tl1_sram_128x64.sv
    rtl/tl1_sram_rf128x64.sv
    rtl/tl1_clock_gate.sv
    rtl/tl1_tag_skid.sv
    rtl/tl1_tag_ram.sv
    rtl/tl1_tag_lookup.sv
    rtl/tl1_tag_state.sv
    rtl/tl1_tag_fill.sv
    rtl/tl1_tag_alloc.sv
    rtl/tl1_tag_fifo.sv
    rtl/tl1_tag.sv
  )

  if verilator --lint-only -Wall --top-module tl1_tag "$build/waivers.vlt" "${rtl[@]}" "${models[@]}" \
       > "$out/lint.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  lint, BANKS = $banks"
  else
    failed=$((failed + 1))
    echo "FAIL  lint, BANKS = $banks"
    grep '^%' "$out/lint.log" || true
  fi

  verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tl1_tag_tb --Mdir "$out/obj" -o tl1_tag_tb \
    "${rtl[@]}" "${models[@]}" tb/unit/tl1_tag_tb.sv > "$out/build.log" 2>&1 \
    || { tail -40 "$out/build.log"; exit 1; }

  for seed in $(seq 1 "$seeds"); do
    log=$out/run_seed$seed.log
    if "$out/obj/tl1_tag_tb" +seed="$seed" > "$log" 2>&1 && grep -q '^1 passed, 0 failed' "$log"; then
      passed=$((passed + 1))
      echo "pass  BANKS = $banks, seed $seed"
      grep '^hit \|^requests\|^victim\|^tag writes' "$log" | sed 's/^/      /'
    else
      failed=$((failed + 1))
      echo "FAIL  BANKS = $banks, seed $seed (see $log)"
      grep -m 10 'error\|Assertion\|%Error' "$log" || true
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
