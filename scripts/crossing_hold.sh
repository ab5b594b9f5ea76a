#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/crossing_hold.sh OUT RTL_FILE...
set -euo pipefail

out=$1
shift
rtl=("$@")

# every seed is a run of its own, and each must pass; from seed 9 on the
# master may start a transfer while the bridge is still in reset
seeds=(1 2 3 4 5 6 7 8 9 10 11 12)
limit=120

mkdir -p "$out"
for file in "${rtl[@]}" scripts/crossing_hold_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL crossing-hold: no file $file"
    exit 1
  fi
done
if [ -z "${CHECK_SIM:-}" ]; then
  echo "FAIL crossing-hold: no simulator command (CHECK_SIM in tools/tools.mk)"
  exit 1
fi

models=(scripts/models/*.sv)
failed=()
start=$(date +%s)
for seed in "${seeds[@]}"; do
  log="$out/seed$seed.log"
  code=0
  options=("+seed=$seed")
  if [ "$seed" -ge 9 ]; then
    options+=(+master_early)
  fi
  timeout $limit $CHECK_SIM crossing_hold_tb "${models[@]}" "${rtl[@]}" scripts/crossing_hold_tb.sv "${options[@]}" > "$log" 2>&1 || code=$?
  verdict=$(grep -E '^(PASS|FAIL) crossing-hold' "$log" | tail -n 1 || true)
  if [ $code -eq 124 ]; then
    verdict="FAIL crossing-hold: no verdict within $limit s; see $log"
  elif [ $code -ne 0 ] && [[ "$verdict" == PASS* ]]; then
    verdict="FAIL crossing-hold: the simulation ended with code $code after a passing verdict; see $log"
  elif [ -z "$verdict" ]; then
    verdict="FAIL crossing-hold: the simulation ended with code $code and no verdict; see $log"
  elif ! grep -q "seed $seed\$" <<< "$verdict"; then
    verdict="FAIL crossing-hold: the run did not take seed $seed; see $log"
  fi
  # the first breach of each rule, and any shortfall
  grep -E '(rule [123]|capture|bridge) breached at |resets seen$|^only |with apb_slverr$' "$log" \
    | sed -E 's/^.*((rule [123]|capture|bridge) breached at )/\1/' | awk '!seen[$1 $2]++' | head -n 8 || true
  echo "seed $seed: $verdict"
  if [[ "$verdict" != PASS* ]]; then
    failed+=("$seed")
  fi
done

seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
  echo "PASS crossing-hold: ${#seeds[@]} seeds (${seeds[*]}) passed ($seconds s)"
else
  echo "FAIL crossing-hold: seeds ${failed[*]} of ${seeds[*]} failed; logs in $out ($seconds s)"
  exit 1
fi
