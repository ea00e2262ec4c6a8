#!/usr/bin/env bash
# Build and run the second packet buffer revision's smoke tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${JOBS:-4}
top=packet_buffer_r2_tb
tests=${TESTS:-"traffic resets tcr"}

for file in "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/cases/packet_buffer/tb/sg13g2_mux2_2.sv"; do
  [ -f "$file" ] || { echo "run_smoke: missing $file"; exit 1; }
done
command -v verilator >/dev/null || { echo "run_smoke: verilator not found"; exit 1; }

sources=$(sed "s#^#$root/#" "$here/../rtl/files.f" | tr '\n' ' ')
for file in $sources; do
  [ -f "$file" ] || { echo "run_smoke: missing $file"; exit 1; }
done
status=0

# Build the bench
echo "run_smoke: building $top"
obj=$build/obj_$top
mkdir -p "$obj"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal --timescale 1ps/1ps \
    +define+FUNCTIONAL --top-module "$top" -Mdir "$obj" -o "$top" \
    $sources "$root/tests/cases/packet_buffer/tb/sg13g2_mux2_2.sv" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/packet_buffer_r2_tb.sv" > "$build/build_$top.log" 2>&1; then
  echo "run_smoke: $top failed to build, see $build/build_$top.log"
  tail -20 "$build/build_$top.log"
  exit 1
fi

# Run each test on its own so that a failure names its test
for test in $tests; do
  log=$build/run_${top}_$test.log
  echo "run_smoke: running $top +test=$test"
  start=$(date +%s)
  timeout 300 "$obj/$top" +test="$test" +verilator+seed+${SEED:-1} > "$log" 2>&1
  code=$?
  sed 's/^/  /' "$log" | grep -v "^  - " | tail -40
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "run_smoke: $top $test FAILED (exit $code)"
    status=1
  else
    echo "run_smoke: $top $test passed in $(( $(date +%s) - start )) s"
  fi
done

[ $status -eq 0 ] && echo "run_smoke: all passed" || echo "run_smoke: failures"
exit $status
