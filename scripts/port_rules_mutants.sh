#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/port_rules_mutants.sh OUT RTL_FILE...
set -euo pipefail

out=$1
shift
rtl=("$@")
failed=0

# NAME FILE EXPECT SED_EXPRESSION, where EXPECT is the verdict that the check
# must give on the copy
mutant() {
  local name=$1 file=$2 expect=$3 expression=$4
  local copy="$out/$name"
  local copied=()
  local output
  local result

  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "${rtl[@]}" "$copy/rtl/"
  if [ -n "$expression" ]; then
    if ! sed -i "$expression" "$copy/$file" || cmp -s "$file" "$copy/$file"; then
      echo "FAIL port-rules mutant $name: the edit changed nothing in $file"
      failed=$((failed + 1))
      return
    fi
    diff "$file" "$copy/$file" | sed -n "s|^> *|  $file: |p" || true
  fi

  for source in "${rtl[@]}"; do
    copied+=("$copy/rtl/$(basename "$source")")
  done
  output=$(scripts/port_rules.sh "$copy/check" "${copied[@]}" || true)
  result=$(echo "$output" | tail -n 1)
  echo "$output" | grep -m 1 '^ERROR' | sed 's/^/  /' || true
  echo "  $result"
  case "$expect:${result%% *}" in
    PASS:PASS | FAIL:FAIL)
      echo "PASS port-rules mutant $name: the check gave $expect as it must" ;;
    *)
      echo "FAIL port-rules mutant $name: the check gave ${result%% *} where $expect was needed"
      failed=$((failed + 1)) ;;
  esac
}

mutant original rtl/sed.sv PASS ""
mutant reset-enable rtl/metric_store.sv FAIL \
  "s/^\(      enable <= \)1'b0;/\11'b1;/"
mutant lane-three-turn rtl/stager.sv FAIL \
  "s/^\(  assign requests_after = \)read_request & after_last;/\1(read_request \& ~LANES'(8)) \& after_last;/"
mutant gather-busy rtl/gather.sv FAIL \
  "s/^\(      busy <= \)(|lane_active) || out_valid || skid_valid;/\11'b0;/"
mutant apb-reset-core rtl/sed.sv FAIL \
  "/u_core_reset (/,/);/s/(core_rst_n)/(core_rst_n \& apb_rst_n)/"
mutant apb-reset-output rtl/sed.sv FAIL \
  "/u_gather (/,/);/s/(core_rst)/(core_rst | apb_rst)/"

[ $failed -eq 0 ]
