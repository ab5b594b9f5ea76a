#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/port_rules.sh OUT RTL_FILE...
set -euo pipefail

out=$1
shift
rtl=("$@")

# every seed is a run of its own, and each must pass
seeds=(1 2 3 4 5)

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
failed=()
start=$(date +%s)
for seed in "${seeds[@]}"; do
  log="$out/seed$seed.log"
  code=0
  timeout 300 $CHECK_SIM port_rules_tb "${models[@]}" "${rtl[@]}" scripts/port_rules_tb.sv "+seed=$seed" > "$log" 2>&1 || code=$?
  verdict=$(grep -E '^(PASS|FAIL) port-rules' "$log" | tail -n 1 || true)
  if [ $code -eq 124 ]; then
    verdict="FAIL port-rules: no verdict within 300 s; see $log"
  elif [ $code -ne 0 ] && [[ "$verdict" == PASS* ]]; then
    verdict="FAIL port-rules: the simulation ended with code $code after a passing verdict; see $log"
  elif [ -z "$verdict" ]; then
    verdict="FAIL port-rules: the simulation ended with code $code and no verdict; see $log"
  elif ! grep -q "seed $seed\$" <<< "$verdict"; then
    verdict="FAIL port-rules: the run did not take seed $seed; see $log"
  fi
  grep -E 'memory enabled|was due|not busy|waited|never won|at once$|resets checked$|no reset came|core domain in reset|blocks were taken|input stopped|no beat moved|no block left' "$log" | head -n 5 || true
  echo "seed $seed: $verdict"
  if [[ "$verdict" != PASS* ]]; then
    failed+=("$seed")
  fi
done

seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS port-rules: ${#seeds[@]} seeds (${seeds[*]}) passed ($seconds s)"
else
  echo "FAIL port-rules: seeds ${failed[*]} of ${seeds[*]} failed; logs in $out ($seconds s)"
  exit 1
fi
