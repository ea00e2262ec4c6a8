#!/usr/bin/env bash
# Predicted against signed-off link hold slack
set -u

usage() {
  echo "usage: $0 --block NAME [--build DIR] [--results DIR] [--signoff DIR] [--out DIR]" >&2
  echo "       $0 --results DIR --signoff DIR --out DIR" >&2
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
block=""
build=build
results=""
signoff=""
out=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --block) block=$2 ;;
    --build) build=$2 ;;
    --results) results=$2 ;;
    --signoff) signoff=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done

# Take the full run's folders unless they are given
if [ -n "$block" ]; then
  results=${results:-$build/$block/results/ihp-sg13g2/$block/clutha}
  signoff=${signoff:-$build/signoff/$block-clutha}
  out=${out:-$build/$block/hold_compare}
fi
[ -n "$results" ] && [ -n "$signoff" ] && [ -n "$out" ] || usage

for folder in "$results" "$signoff"; do
  if [ ! -d "$folder" ]; then
    echo "hold_compare: error: no folder $folder" >&2
    exit 2
  fi
done
if ! command -v python3 >/dev/null; then
  echo "hold_compare: error: python3 not found" >&2
  exit 2
fi

echo "hold_compare: results $results"
echo "hold_compare: sign-off $signoff"
exec python3 "$here/hold_compare.py" --results "$results" --signoff "$signoff" --out "$out"
