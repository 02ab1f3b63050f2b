#!/bin/bash
# Probe of the top's RTL comparison, not a check (see scan_head_probe.tcl): the top database
# SOURCE_ODB of build folder BUILD with the chosen chain heads' scan inputs moved, compared with
# the RTL by `signoff run --only rtl` on one thread in a copy of this checkout under WORK.
# HEADS lists heads by instance name (empty: all); KEEP=1 moves every head but those.
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: scripts/scan_head_probe.sh BUILD SOURCE_ODB WORK [HEADS] [KEEP]"
  exit 2
fi
build=$(realpath "$1")
source_odb=$(realpath "$2")
work=$3
heads=${4:-}
keep=${5:-0}
rm -rf "$work"
mkdir -p "$work/main/build/precoder"
work=$(realpath "$work")
git archive HEAD | tar -x -C "$work/main"
ln -s "$build/beam_partition" "$work/main/build/beam_partition"
for file in "$build"/precoder/*; do
  case $(basename "$file") in
    6_final.odb) ;;
    *) ln -s "$file" "$work/main/build/precoder/" ;;
  esac
done
PROBE_SOURCE=$source_odb PROBE_OUT=$work/main/build/precoder/6_final.odb PROBE_HEADS=$heads PROBE_KEEP=$keep \
  openroad -no_init -threads 1 -exit scripts/scan_head_probe.tcl > "$work/probe.log" 2>&1 \
  || { cat "$work/probe.log"; echo "PROBE FAIL: the copy was not written"; exit 2; }
grep '^PROBE' "$work/probe.log"
cd "$work/main"
signoff run signoff/precoder.toml --only rtl -j 1 --out "$work/out" > "$work/signoff.log" 2>&1 || true
tail -5 "$work/signoff.log"
