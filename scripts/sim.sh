#!/usr/bin/env bash
set -euo pipefail

if [ "${1:-}" = "-h" ]; then
  echo "usage: scripts/sim.sh [run ...], with runs as in design.json (test=apb or test=stalls,seed=1), all by default"
  echo "START=random or START=ones starts registers and memories from random values or all ones"
  echo "ASSERTIONS=off builds without the RTL's assertions, which netlists do not have either"
  echo "DESIGN names another design file, OUT another output folder, JOBS the build's threads"
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/tb}
jobs=${JOBS:-4}
start=${START:-zero}
design=${DESIGN:-design.json}
assert_args=()
if [ "${ASSERTIONS:-on}" = off ]; then
  assert_args=(--no-assert)
fi

case "$start" in
  zero) start_args=() ;;
  random) start_args=(+verilator+rand+reset+2 +verilator+seed+7) ;;
  ones) start_args=(+verilator+rand+reset+1) ;;
  *) echo "START must be zero, random or ones" >&2; exit 2 ;;
esac

# design.json gives the sources, the bench and its runs
eval "$(python3 - "$design" <<'EOF'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
print("rtl=(" + " ".join(shlex.quote(f) for f in design["files"]) + ")")
print("bench_files=(" + " ".join(shlex.quote(f) for f in bench["files"]) + ")")
print("top=" + shlex.quote(bench["top"]))
print("timescale=" + shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("runs=(" + " ".join(shlex.quote(r) for r in bench["plusargs"]) + ")")
print("period=" + shlex.quote(str(period)))
EOF
)"

models=(tb/models/*.sv)
for file in "${rtl[@]}" "${bench_files[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file" >&2
    exit 1
  fi
done

mkdir -p "$out/logs"
echo "building $top"
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
    --x-initial unique --x-assign unique "${assert_args[@]}" --top-module "$top" -j "$jobs" --Mdir "$out/obj" -o bench \
    "${models[@]}" "${rtl[@]}" "${bench_files[@]}" > "$out/logs/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/logs/build.log" >&2 || tail -n 20 "$out/logs/build.log" >&2
  echo "build failed; see $out/logs/build.log" >&2
  exit 1
fi

# runs named on the command line, matched against the plusargs entries
selected=()
if [ $# -gt 0 ]; then
  for want in "$@"; do
    found=0
    for run in "${runs[@]}"; do
      if [ "$(echo "$run" | tr -d '+' | tr ' ' ',')" = "$(echo "$want" | tr -d '+' | tr ' ' ',')" ] || [ "$run" = "+$want" ]; then
        selected+=("$run")
        found=1
      fi
    done
    if [ $found = 0 ]; then
      echo "no run $want in $design" >&2
      exit 2
    fi
  done
else
  selected=("${runs[@]}")
fi

failed=0
total=0
printf '%-24s %-6s %9s %8s  %s\n' run result sim_us cpu_s figures
for run in "${selected[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$out/logs/$name.log"
  # shellcheck disable=SC2086
  if timeout 600 "$out/obj/bench" $run "${start_args[@]}" "+period_ns=$period" > "$log" 2>&1; then
    code=0
  else
    code=$?
  fi
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  if [ $code = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
  sim=$(sed -n 's/^- Verilator: \$finish at \([0-9.]*[a-z]*\).*/\1/p' "$log" | tail -n 1)
  total=$(python3 -c "print(round($total + ${cpu:-0}, 3))")
  figures=$(sed -n 's/^FIGURE \([a-z_]*\) \(.*\)/\1=\2/p' "$log" | tr '\n' ' ')
  printf '%-24s %-6s %9s %8s  %s\n' "$name" "$result" "${sim:-?}" "${cpu:-?}" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 3 -E 'BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/    /' || echo "    last line: $last"
  fi
done
echo "total cpu ${total} s over ${#selected[@]} runs, start state $start; logs in $out/logs"
if [ $failed -gt 0 ]; then
  echo "$failed of ${#selected[@]} runs failed"
  exit 1
fi
echo "all ${#selected[@]} runs passed"
