#!/bin/bash
# Builds and runs the AXI bridge unit test with Verilator, one run per test and seed
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl-axi/unit}
mkdir -p "$out"

rtl_dir=${RTL_DIR:-$root/rtl}
rtl="hn_sync hn_reset_sync hn_clock_gate hn_async_fifo hn_axi_core hn_axi_mem hn_axi_bridge"
sources=()
for module in $rtl; do
  sources+=("$rtl_dir/$module.sv")
done

# The second build takes hn_sync from a test model that resolves late changes at random
build() {
  local name=$1
  shift
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module hn_axi_bridge_tb -Mdir "$out/$name" -o hn_axi_bridge_tb "$@" \
    "$root/tests/units/sg13g2_slgcp_1.sv" "$root/tests/units/hn_axi_bridge_tb.sv" \
    > "$out/$name.log" 2>&1
}
jitter_sources=("$root/tests/units/hn_sync_jitter.sv" "${sources[@]:1}")
if ! build plain "${sources[@]}" || ! build jitter "${jitter_sources[@]}"; then
  echo "build failed, see $out/plain.log and $out/jitter.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for run in "plain normal 1" "plain normal 2" "plain core_reset 1" "plain core_reset 2" "plain mem_reset 1" \
           "plain mem_reset 2" "plain both_resets 1" "plain both_resets 2" "plain short_pulses 1" \
           "plain short_pulses 2" "plain throughput 1" "jitter normal 3" "jitter core_reset 3" \
           "jitter mem_reset 3" "jitter both_resets 3" "jitter short_pulses 3" "jitter short_pulses 4" \
           "jitter short_pulses 5" "jitter short_pulses 6" "jitter short_pulses 7" "jitter short_pulses 8" \
           "jitter short_pulses 9" "jitter short_pulses 10"; do
  set -- $run
  log="$out/$1_$2_$3.log"
  timeout 300 "$out/$1/hn_axi_bridge_tb" +test=$2 +seed=$3 +rounds=40 > "$log" 2>&1
  if grep -q "^PASS " "$log" && ! grep -q "^ERROR\|^FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $1 $2 seed $3"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 $2 seed $3 ($log)"
  fi
  grep "^FIGURE" "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
