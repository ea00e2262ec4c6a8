#!/usr/bin/env bash
# Setup of later block revisions
#
# Usage: tests/checks/same_setup.sh [FIRST LATER...]
#
# A netlist drop must run with its block's first setup unchanged. With no
# arguments, every tests/cases/NAME_rN/flow/clutha.setup is compared with
# tests/cases/NAME/flow/clutha.setup. Exits 1 on a difference and 2 when a file
# is missing or there is nothing to compare.
set -u
cd "$(dirname "$0")/../.."

pairs=()
if [ $# -gt 0 ]; then
  first=$1
  shift
  [ $# -gt 0 ] || { echo "same_setup: no later setup given"; exit 2; }
  for later in "$@"; do pairs+=("$first" "$later"); done
else
  for later in tests/cases/*_r[0-9]*/flow/clutha.setup; do
    [ -e "$later" ] || continue
    revision=${later#tests/cases/}
    revision=${revision%%/*}
    pairs+=("tests/cases/${revision%_r[0-9]*}/flow/clutha.setup" "$later")
  done
  [ ${#pairs[@]} -gt 0 ] || { echo "same_setup: no later revision found under tests/cases"; exit 2; }
fi

# Compare each pair byte for byte
status=0
for ((i = 0; i < ${#pairs[@]}; i += 2)); do
  first=${pairs[i]}
  later=${pairs[i + 1]}
  for file in "$first" "$later"; do
    [ -f "$file" ] || { echo "same_setup: missing $file"; exit 2; }
  done
  if cmp -s "$first" "$later"; then
    echo "same_setup: $later is the same as $first"
  else
    echo "same_setup: $later differs from $first"
    diff "$first" "$later" | sed 's/^/  /'
    status=1
  fi
done

[ $status -eq 0 ] && echo "SETUP SAME" || echo "SETUP DIFFERS"
exit $status
