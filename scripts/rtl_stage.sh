#!/bin/bash
# Sign-off's RTL comparison of the top on an earlier stage's database, as an early gate: a copy of
# this checkout under WORK links every file of build folder BUILD but the top's final database,
# which becomes SOURCE_ODB, and `signoff run --only rtl` runs there with its own output folder.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "usage: scripts/rtl_stage.sh BUILD SOURCE_ODB WORK"
  exit 2
fi
build=$(realpath "$1")
source_odb=$(realpath "$2")
work=$3
if [ ! -s "$source_odb" ]; then
  echo "RTL STAGE FAIL: $source_odb is missing or empty"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/main/build/precoder"
work=$(realpath "$work")
git archive HEAD | tar -x -C "$work/main"
git diff HEAD | (cd "$work/main" && git apply --allow-empty)
ln -s "$build/beam_partition" "$work/main/build/beam_partition"
for file in "$build"/precoder/*; do
  case $(basename "$file") in
    6_final.odb) ;;
    *) ln -s "$file" "$work/main/build/precoder/" ;;
  esac
done
ln -s "$source_odb" "$work/main/build/precoder/6_final.odb"

cd "$work/main"
status=0
signoff run signoff/precoder.toml --only rtl -j 1 --out "$work/out" > "$work/signoff.log" 2>&1 || status=$?
grep -E "rtl|SIGNOFF" "$work/signoff.log" | tail -5
exit $status
