#!/usr/bin/env bash
# usage: scripts/start_netlist.sh REVISION OUT
# Writes the synthesized netlist of a committed revision, as the start of an
# ECO: the revision's files are taken from git into a scratch folder, its
# 'make synth' is run there, and the netlist is copied to OUT with a header
# that names the revision. The synthesis program's own first line is dropped.
set -euo pipefail

revision=$1
out=$2
commit=$(git rev-parse --short=7 "$revision^{commit}")
scratch=$(mktemp -d /tmp/start-netlist.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

git archive "$commit" | tar -x -C "$scratch"
make -C "$scratch" synth THREADS="${THREADS:-8}" > "$scratch/make.log" 2>&1 || { tail -20 "$scratch/make.log"; exit 1; }
netlist="$scratch/build/synth/sed.v"
{
  echo "// Generated file: the synthesized netlist of commit $commit (release 1.1),"
  echo "// written by scripts/start_netlist.sh, which runs that commit's 'make synth'."
  echo "// It is the start of the layout that the ECO of release 1.2 patches:"
  echo "// make rebuilds that layout from it and checks the DEF's SHA-256."
  echo "// Do not edit."
  sed '1{/^\/\* generated-by: .* \*\/$/d}' "$netlist"
} > "$out.new"
mv "$out.new" "$out"
echo "wrote $out from commit $commit: $(grep -c '^ *[A-Za-z0-9_]* \\\?[^ ]*  *(' "$out") cells"
