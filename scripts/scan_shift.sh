#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/scan_shift.sh NETLIST CELLS OUT
set -euo pipefail

netlist=$1
cells=$2
out=$3
chains=16

mkdir -p "$out"
for file in "$netlist" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan-shift: no file $file"
    exit 1
  fi
done
if [ -z "${CHECK_SIM:-}" ]; then
  echo "FAIL scan-shift: no simulator command (CHECK_SIM in tools/tools.mk)"
  exit 1
fi

if ! tclsh scripts/scan_chains.tcl "$netlist" "$chains" "$out/scan_chains.sv" > "$out/chains.txt"; then
  grep -E '^FAIL' "$out/chains.txt" || tail -n 5 "$out/chains.txt"
  exit 1
fi
grep -E '^(scan-trace|note)' "$out/chains.txt"

code=0
timeout 600 $CHECK_SIM scan_shift_tb "$cells" scripts/models/*.sv "$netlist" "$out/scan_chains.sv" scripts/scan_shift_tb.sv \
  > "$out/shift.log" 2>&1 || code=$?
grep -E 'passes' "$out/shift.log" | head -n 16 || true
verdict=$(grep -E '^(PASS|FAIL) scan-shift' "$out/shift.log" | tail -n 1 || true)
if [ $code -ne 0 ] || [ -z "$verdict" ]; then
  echo "FAIL scan-shift: the simulation ended with code $code and no verdict; see $out/shift.log"
  exit 1
fi
echo "$verdict"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
