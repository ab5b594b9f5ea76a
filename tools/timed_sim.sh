#!/usr/bin/env bash
# usage: SIM_RUN=... tools/timed_sim.sh TOP SCOPE SDF MACROS REPORT FILE... [+PLUSARG...]
set -euo pipefail

if [ -z "${SIM_RUN:-}" ]; then
  echo "timed_sim: SIM_RUN from tools/tools.mk is not set" >&2
  exit 2
fi
top=$1
scope=$2
sdf=$3
macros=$4
report=$5
shift 5

# The kit's cell models declare 10 ps precision, which would round the
# annotated delays, so 1 ps is forced everywhere.
rm -f "$report"
# shellcheck disable=SC2086
$SIM_RUN --timescale 1ns/1ps --timescale-override 1ns/1ps --top "$top" -sdf "typ:$scope=$sdf" \
  -sdf_macro "$macros" -tchk_report "$report" "$@"
if [ ! -f "$report" ]; then
  echo "timed_sim: no timing-check report $report" >&2
  exit 2
fi
violations=$(($(wc -l < "$report") - 1))
if [ "$violations" -gt 0 ]; then
  echo "timed_sim: $violations timing-check violations in $report" >&2
  exit 1
fi
