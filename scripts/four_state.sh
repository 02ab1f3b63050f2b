#!/bin/bash
set -uo pipefail

# Exit status 1 when the bench fails, 2 when it cannot run
if [ $# -ne 2 ]; then
  echo "usage: scripts/four_state.sh RTL_DIRECTORY WORK_DIRECTORY"
  exit 2
fi
rtl=$1
work=$2
mkdir -p "$work"

# Icarus 13 from PATH, not the older one in /usr/bin
if ! iverilog -V 2>/dev/null | head -1 | grep -q "version 13"; then
  echo "FOUR-STATE FAIL: iverilog on PATH is not Icarus 13 ($(command -v iverilog))"
  exit 2
fi

# The RTL instantiates the clock gate cell and the SRAM macro directly
if ! python3 scripts/scan_shift_models.py --out "$work/models.v" --cells 'ICGx1_ASAP7_75t_R' --memory model; then
  echo "FOUR-STATE FAIL: no cell models"
  exit 2
fi

# The file list is the one that sign-off reads
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name.split('/', 1)[1] for name in json.load(open('designs/precoder.json'))['files']))" "$rtl")
if ! iverilog -g2012 -o "$work/four_state.vvp" -s precoder_four_state_tb "$work/models.v" $files \
    tb/four_state/precoder_four_state_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -40
  echo "FOUR-STATE FAIL: Icarus cannot read the RTL (see $work/compile.log)"
  exit 2
fi

vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/four_state.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ] && grep -q "^FOUR-STATE PASS" "$work/four_state.log"; then
  exit 0
fi
grep -q "^FOUR-STATE FAIL" "$work/four_state.log" || echo "FOUR-STATE FAIL: the bench ended without a verdict"
exit 1
