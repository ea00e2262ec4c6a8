#!/usr/bin/env bash
# Shift-mode timing of a routed block
#
# Usage: flow/shift_timing.sh BLOCK VARIANT
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
block=${1:?usage: shift_timing.sh BLOCK VARIANT}
variant=${2:?usage: shift_timing.sh BLOCK VARIANT}
cd "$root"
config=signoff/$block.toml
odb=build/$block/results/ihp-sg13g2/$block/$variant/6_final.odb
out=build/$block/shift_timing/$variant
log=build/$block/shift_timing/$variant.log

command -v signoff >/dev/null || { echo "shift_timing: missing tool signoff"; exit 2; }
for file in "$config" "$odb"; do
  [ -f "$file" ] || { echo "shift_timing: missing $file"; exit 2; }
done
stitcher=stock
case $variant in clutha*) stitcher=clutha ;; esac

# Time every mode at every corner from freshly extracted parasitics
rm -rf "$out"
mkdir -p "$out"
echo "shift_timing: $block/$variant sign-off timing started $(date +%H:%M:%S), log $log"
start=$SECONDS
signoff run "$config" -D variant="$variant" -D stitcher="$stitcher" --only timing \
  -j "${NUM_CORES:-4}" --out "$out" >"$log" 2>&1
status=$?
echo "shift_timing: sign-off exited $status after $((SECONDS - start)) s: $(tail -1 "$log")"

# Judge shift mode alone
python3 flow/shift_verdict.py --report "$out/report.json" --odb "$odb" --odb-name "$odb" \
  --signoff-status "$status"
