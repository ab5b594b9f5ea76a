#!/usr/bin/env bash
# usage: SIM_RUN=... tools/check_sim.sh TOP[,TOP] FILE... [+PLUSARG...]
# Runs a bench of the project's own checks in Poppy, in four states and
# without specify blocks. Exit 1 comes from $error or a failed assertion.
set -euo pipefail

if [ -z "${SIM_RUN:-}" ]; then
  echo "check_sim: SIM_RUN from tools/tools.mk is not set" >&2
  exit 2
fi
tops=$1
shift

top_args=()
for top in ${tops//,/ }; do
  top_args+=(--top "$top")
done

# shellcheck disable=SC2086
exec $SIM_RUN --timescale 1ns/1ps -nospecify "${top_args[@]}" "$@"
