#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/four_state.sh NETLIST CELLS OUT RTL_FILE...
set -euo pipefail

netlist=$1
cells=$2
out=$3
shift 3
rtl=("$@")

mkdir -p "$out"
for file in "$netlist" "$cells" "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL four-state: no file $file"
    exit 1
  fi
done
if [ -z "${CHECK_SIM:-}" ]; then
  echo "FAIL four-state: no simulator command (CHECK_SIM in tools/tools.mk)"
  exit 1
fi

models=(scripts/models/*.sv)
failed=0
for view in rtl netlist; do
  if [ $view = rtl ]; then
    design=("${rtl[@]}")
  else
    design=("$cells" "$netlist")
  fi
  log="$out/$view.log"
  code=0
  timeout 600 $CHECK_SIM four_state_tb "${models[@]}" "${design[@]}" scripts/four_state_tb.sv > "$log" 2>&1 || code=$?
  verdict=$(grep -E '^(PASS|FAIL) four-state' "$log" | tail -n 1 || true)
  if [ $code -ne 0 ] || [ -z "$verdict" ]; then
    verdict="FAIL four-state: the simulation ended with code $code and no verdict; see $log"
  fi
  grep -E 'is unknown|no apb_ready|output beats came' "$log" | head -n 5 || true
  echo "${verdict/four-state:/four-state $view:}"
  case "$verdict" in
    PASS*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
[ $failed -eq 0 ]
