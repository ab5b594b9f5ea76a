#!/usr/bin/env bash
# usage: CHECK_SIM=... scripts/power.sh NETLIST DEF SPEF CELLS OUT BENCH_FILE...
set -euo pipefail

netlist=$1
def_file=$2
spef_file=$3
cells=$4
out=$5
shift 5
bench=("$@")

mkdir -p "$out"
for file in "$netlist" "$def_file" "$cells" ${spef_file:+"$spef_file"} "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL power: no file $file"
    exit 1
  fi
done
if [ -z "${CHECK_SIM:-}" ]; then
  echo "FAIL power: no simulator command (CHECK_SIM in tools/tools.mk)"
  exit 1
fi

sources=("$cells" scripts/models/*.sv "$netlist" "${bench[@]}")

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -n 1
}

# The bench prints its window at the end of a run, so each load runs once
# to find the window and again to dump the window's activity. An empty SPEF
# leaves the analysis to estimate parasitics from the placed DEF.
for load in workload onepass idle; do
  log="$out/$load.log"
  code=0
  timeout 900 $CHECK_SIM sed_tb "${sources[@]}" "+test=$load" > "$log" 2>&1 || code=$?
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  start=$(figure window_start_ns "$log")
  end=$(figure window_end_ns "$log")
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$start" ] || [ -z "$end" ]; then
    echo "FAIL power: +test=$load on the netlist ended with code $code, last line '$last', window '$start' to '$end'; see $log"
    exit 1
  fi

  code=0
  timeout 900 $CHECK_SIM sed_tb,power_window "${sources[@]}" scripts/power_window.sv "+test=$load" \
    "+power_vcd=$out/$load.vcd" "+window_start_ns=$start" "+window_end_ns=$end" > "$out/$load.dump.log" 2>&1 || code=$?
  if [ $code -ne 0 ] || ! grep -q '^power window from' "$out/$load.dump.log" || [ ! -s "$out/$load.vcd" ]; then
    echo "FAIL power: no activity dumped for +test=$load; see $out/$load.dump.log"
    exit 1
  fi
  echo "$load: window $start to $end ns, $(du -h "$out/$load.vcd" | cut -f 1) of activity"
done

code=0
POWER_NETLIST=$netlist POWER_DEF=$def_file POWER_SPEF=$spef_file POWER_DIR=$out \
  nice openroad -no_splash -no_init -threads "${THREADS:-4}" -exit scripts/power_report.tcl > "$out/power.log" 2>&1 || code=$?
grep -E '^(workload|onepass|idle) ' "$out/power.log" || true
verdict=$(grep -E '^(PASS|FAIL) power' "$out/power.log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  echo "FAIL power: the analysis ended with code $code and no verdict; see $out/power.log"
  grep -m 3 -E '^\[?ERROR|^Error' "$out/power.log" || true
  exit 1
fi
grep -E '^FAIL power' "$out/power.log" || true
if [ $code -ne 0 ] && [ "${verdict%% *}" = PASS ]; then
  echo "FAIL power: the analysis ended with code $code"
  exit 1
fi
echo "$verdict" | grep -v '^FAIL' || true
[ "${verdict%% *}" = PASS ]
