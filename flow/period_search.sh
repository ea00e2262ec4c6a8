#!/usr/bin/env bash
# Clock period search
#
# Usage: flow/period_search.sh BLOCK VARIABLE LAST_STAGE PERIOD...
#
# Runs the stock variant of BLOCK once for each PERIOD, side by side, with the
# block's Make variable VARIABLE set to that period, each in its own folder
# build/BLOCK-search/VARIABLE-PERIOD, up to LAST_STAGE (cts or final). Prints
# the worst setup and hold slack of every path group at each corner of each
# point, from flow/report_slack.tcl on the stage's database with estimated
# parasitics. A final database is signed off separately, with extraction.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
block=${1:?usage: period_search.sh BLOCK VARIABLE LAST_STAGE PERIOD...}
variable=${2:?usage: period_search.sh BLOCK VARIABLE LAST_STAGE PERIOD...}
last_stage=${3:?usage: period_search.sh BLOCK VARIABLE LAST_STAGE PERIOD...}
shift 3
[ $# -gt 0 ] || { echo "period_search: no period given" >&2; exit 2; }
case $last_stage in
  cts) report_stage=4_cts ;;
  final) report_stage=6_final ;;
  *) echo "period_search: last stage must be cts or final, not $last_stage" >&2; exit 2 ;;
esac
config=$(ls "$root"/tests/cases/*/flow/"$block".mk 2>/dev/null | head -1)
[ -n "$config" ] || { echo "period_search: no flow configuration for $block" >&2; exit 2; }
grep -q "^export $variable *=" "$config" "$(dirname "$config")/common.mk" 2>/dev/null \
  || { echo "period_search: $variable is not exported by $config or its common.mk" >&2; exit 2; }
cd "$root"
cores=$(nproc)
share=$(( cores / $# ))
[ $share -ge 1 ] || share=1

# Start one stock run for each period, from a wrapper configuration that sets the period after the block's own
declare -A jobs
for period in "$@"; do
  [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "period_search: bad period $period" >&2; exit 2; }
  work=$root/build/$block-search/$variable-$period
  mkdir -p "$work"
  printf 'include %s\n%s = %s\n' "$config" "$variable" "$period" >"$work/$block.mk"
  RUN_BLOCK_WORK=$work RUN_BLOCK_CONFIG=$work/$block.mk NUM_CORES=$share \
    bash flow/run_block.sh "$block" stock "$last_stage" >"$work/run.log" 2>&1 &
  jobs[$period]=$!
  echo "period_search: $block $variable=$period started on $share cores, log $work/run.log"
done

# Report each point's worst slack by path group
status=0
platform=ihp-sg13g2
for period in "$@"; do
  work=$root/build/$block-search/$variable-$period
  if ! wait "${jobs[$period]}"; then
    echo "period_search: $variable=$period FAILED, see $work/run.log" >&2
    tail -5 "$work/run.log" >&2
    status=1
    continue
  fi
  (cd "$work" && REPORT_STAGE=$report_stage make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$work/$block.mk" WORK_HOME="$work" FLOW_VARIANT=stock \
    RUN_SCRIPT="$root/flow/report_slack.tcl" RUN_LOG_NAME_STEM=period_slack run) >"$work/slack.log" 2>&1 \
    || { echo "period_search: slack report of $variable=$period FAILED, see $work/slack.log" >&2; status=1; continue; }
  lines=$(grep '^slack ' "$work/slack.log")
  [ -n "$lines" ] || { echo "period_search: no slack line for $variable=$period in $work/slack.log" >&2; status=1; continue; }
  sed "s/^/$variable=$period /" <<<"$lines"
done
exit $status
