#!/usr/bin/env bash
# usage: CHECK_SIM=... [LAYOUT_RUN=... TIMED_SIM=...] scripts/power.sh NETLIST DEF SPEF CELLS OUT SPAN DELAYS GRADE LIMITS BENCH_FILE...
# LIMITS: "PERIOD_NS TWO_PASS_MW ONE_PASS_PCT IDLE_MW IDLE_PCT"
set -euo pipefail

netlist=$1
def_file=$2
spef_file=$3
cells=$4
out=$5
span=$6
delays=$7
grade=$8
limits=$9
shift 9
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
case "$span" in
  window | run) ;;
  *)
    echo "FAIL power: the span is '$span', not window or run"
    exit 1
    ;;
esac
case "$delays" in
  0) sets=zero ;;
  1)
    sets="zero delays"
    if [ -z "${TIMED_SIM:-}" ] || [ -z "${LAYOUT_RUN:-}" ]; then
      echo "FAIL power: delays need the simulator with delays (TIMED_SIM) and the layout tool (LAYOUT_RUN) from tools/tools.mk"
      exit 1
    fi
    ;;
  *)
    echo "FAIL power: POWER_DELAYS is '$delays', not 0 or 1"
    exit 1
    ;;
esac
number='[0-9]+(\.[0-9]+)?'
if ! [[ $limits =~ ^$number( +$number){4}$ ]]; then
  echo "FAIL power: grade '$grade' has '$limits', not a period in ns and four limits"
  exit 1
fi
period_ns=${limits%% *}

sources=("$cells" scripts/models/*.sv "$netlist" "${bench[@]}")

figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)\$/\1/p" "$2" | tail -n 1
}

verdict_of() {
  grep -v -E '^(FIGURE |- |power window |\s*$)' "$1" | tail -n 1
}

# The testbench falls back to its own period when it does not take the
# plusarg, so every run must show the grade's clock.
core_clock=$(printf '%.3f' "$period_ns")
check_clock() {
  local seen
  seen=$(sed -n 's/^test [a-z]*, seed [-0-9]*, core clock \([0-9.]*\) ns.*/\1/p' "$1" | head -n 1)
  if [ "$seen" != "$core_clock" ]; then
    echo "FAIL power: the run in $1 has a core clock of '$seen' ns, grade $grade needs $core_clock ns"
    exit 1
  fi
}

# In a window the bench prints its window at the end of a run, so each load
# runs once to find the window and again to dump the window's activity. The
# whole run takes one run. An empty SPEF leaves the analysis to estimate
# parasitics from the placed DEF.
for load in workload onepass idle; do
  log="$out/$load.log"
  stimulus=()
  if [ "$delays" = 1 ]; then
    stimulus=("+power_stimulus=$out/$load.stimulus")
  fi
  if [ "$span" = window ]; then
    code=0
    timeout 900 $CHECK_SIM sed_tb "${sources[@]}" "+test=$load" "+period_ns=$period_ns" > "$log" 2>&1 || code=$?
    last=$(verdict_of "$log")
    start=$(figure window_start_ns "$log")
    end=$(figure window_end_ns "$log")
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$start" ] || [ -z "$end" ]; then
      echo "FAIL power: +test=$load on the netlist ended with code $code, last line '$last', window '$start' to '$end'; see $log"
      exit 1
    fi
    check_clock "$log"
    window=("+window_start_ns=$start" "+window_end_ns=$end")
  else
    window=()
  fi

  code=0
  timeout 900 $CHECK_SIM sed_tb,power_window "${sources[@]}" scripts/power_window.sv "+test=$load" "+period_ns=$period_ns" \
    "+power_vcd=$out/$load.vcd" "${window[@]}" "${stimulus[@]}" > "$out/$load.dump.log" 2>&1 || code=$?
  dumped=$(sed -n 's/^power window from \([0-9.]*\) ns to \([0-9.]*\) ns dumped$/\1 \2/p' "$out/$load.dump.log")
  if [ $code -ne 0 ] || [ -z "$dumped" ] || [ ! -s "$out/$load.vcd" ]; then
    echo "FAIL power: no activity dumped for +test=$load; see $out/$load.dump.log"
    exit 1
  fi
  check_clock "$out/$load.dump.log"
  if [ "$span" = run ] && [ "$(verdict_of "$out/$load.dump.log")" != "BENCH PASS" ]; then
    echo "FAIL power: +test=$load on the netlist did not pass; see $out/$load.dump.log"
    exit 1
  fi
  read -r start end <<< "$dumped"
  echo "$start $end" > "$out/$load.window"
  echo "$load: $start to $end ns, $(du -h "$out/$load.vcd" | cut -f 1) of activity"
done

# Glitches: the netlist runs again with the delays of the routed wires at TT,
# on the pins that the bench drove, and must give the same outputs.
if [ "$delays" = 1 ]; then
  code=0
  POWER_NETLIST=$netlist POWER_DEF=$def_file POWER_SPEF=$spef_file POWER_DIR=$out \
    $LAYOUT_RUN scripts/power_delays.tcl > "$out/delays.log" 2>&1 || code=$?
  core_delay=$(sed -n 's/^mean arrival core_clk \([0-9.]*\) ns .*/\1/p' "$out/delays.log")
  apb_delay=$(sed -n 's/^mean arrival apb_clk \([0-9.]*\) ns .*/\1/p' "$out/delays.log")
  if [ $code -ne 0 ] || [ ! -s "$out/delays.sdf" ] || [ -z "$core_delay" ] || [ -z "$apb_delay" ]; then
    echo "FAIL power: no delays written (code $code); see $out/delays.log"
    exit 1
  fi

  # the kit's cell models with timing, one copy for each flavour in use
  kit_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  mkdir -p "$out/models"
  rm -f "$out"/models/*.v
  for model in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v; do
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/models/$(basename "$model" .v)_$flavour.v"
    done
  done
  if ! ls "$out"/models/asap7sc7p5t_SEQ_*_L.v > /dev/null 2>&1; then
    echo "FAIL power: no cell models with timing in $kit_models"
    exit 1
  fi

  for load in workload onepass idle; do
    read -r start end < "$out/$load.window"
    window=()
    if [ "$span" = window ]; then
      window=("+window_start_ns=$start" "+window_end_ns=$end")
    fi
    log="$out/${load}_delays.log"
    code=0
    timeout 1800 $TIMED_SIM power_replay power_replay.dut "$out/delays.sdf" fakeram7_256x256 "$out/${load}_delays.checks" \
      "$out"/models/*.v scripts/models/fakeram7_256x256.sv scripts/models/TAPCELL_ASAP7_75t_L.sv "$netlist" \
      scripts/power_replay.sv "+power_stimulus=$out/$load.stimulus" "+core_delay_ns=$core_delay" \
      "+apb_delay_ns=$apb_delay" "+power_vcd=$out/${load}_delays.vcd" "${window[@]}" > "$log" 2>&1 || code=$?
    if [ $code -ne 0 ] || ! grep -q '^PASS power replay' "$log" || [ ! -s "$out/${load}_delays.vcd" ]; then
      echo "FAIL power: the replay of +test=$load with delays ended with code $code; see $log"
      grep -m 3 -E '^(FAIL|power replay:)' "$log" || true
      exit 1
    fi
    replayed=$(sed -n 's/^power replay: .*, core clock \([0-9.]*\) ns$/\1/p' "$log")
    if [ "$replayed" != "$core_clock" ]; then
      echo "FAIL power: the replay of +test=$load ran a core clock of '$replayed' ns, grade $grade needs $core_clock ns; see $log"
      exit 1
    fi
    echo "$load with delays: $(grep -m 1 '^power replay:' "$log" | sed 's/^power replay: //'), $(du -h "$out/${load}_delays.vcd" | cut -f 1) of activity"
  done
fi

code=0
POWER_NETLIST=$netlist POWER_DEF=$def_file POWER_SPEF=$spef_file POWER_DIR=$out POWER_SPAN=$span POWER_SETS=$sets \
  POWER_GRADE=$grade POWER_LIMITS=$limits nice openroad -no_splash -no_init -threads "${THREADS:-4}" -exit scripts/power_report.tcl > "$out/power.log" 2>&1 || code=$?
grep -E '^(workload|onepass|idle) ' "$out/power.log" || true
verdict=$(grep -E '^(PASS|FAIL) power$' "$out/power.log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  echo "FAIL power: the analysis ended with code $code and no verdict; see $out/power.log"
  grep -m 3 -E '^\[?ERROR|^Error' "$out/power.log" || true
  exit 1
fi
cat "$out/units.txt"
grep -E '^(PASS|FAIL|note) power: ' "$out/power.log" || true
if [ $code -ne 0 ] && [ "$verdict" = "PASS power" ]; then
  echo "FAIL power: the analysis ended with code $code"
  exit 1
fi
[ "$verdict" = "PASS power" ]
