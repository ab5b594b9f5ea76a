#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/port_rules.sh OUT RTL_FILE...
set -euo pipefail

out=$1
shift
rtl=("$@")

mkdir -p "$out"
for file in "${rtl[@]}" scripts/port_rules_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL port-rules: no file $file"
    exit 1
  fi
done
if [ -z "${CHECK_SIM:-}" ]; then
  echo "FAIL port-rules: no simulator command (CHECK_SIM in tools/tools.mk)"
  exit 1
fi

models=(scripts/models/*.sv)
log="$out/rtl.log"
code=0
start=$(date +%s)
timeout 300 $CHECK_SIM port_rules_tb "${models[@]}" "${rtl[@]}" scripts/port_rules_tb.sv > "$log" 2>&1 || code=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -E '^(PASS|FAIL) port-rules' "$log" | tail -n 1 || true)
if [ $code -eq 124 ]; then
  verdict="FAIL port-rules: no verdict within 300 s; see $log"
elif [ $code -ne 0 ] && [[ "$verdict" == PASS* ]]; then
  verdict="FAIL port-rules: the simulation ended with code $code after a passing verdict; see $log"
elif [ -z "$verdict" ]; then
  verdict="FAIL port-rules: the simulation ended with code $code and no verdict; see $log"
fi
grep -E 'memory enabled|was due|not busy|waited|never won|at once$|resets checked$|no reset came' "$log" | head -n 5 || true
echo "$verdict ($seconds s)"
[[ "$verdict" == PASS* ]]
