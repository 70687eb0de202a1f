#!/usr/bin/env bash
# Flat timing of the top with its slices, one session a mode and corner
set -u
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat_timing/${FLAT_REV:-base}}
modes=${FLAT_MODES:-func scan_shift}
corners=${FLAT_CORNERS:-slow fast}
mkdir -p "$out"
command -v sta > /dev/null || { echo "flat_timing: FAIL sta is not installed"; exit 1; }

status=0
summary=()
for mode in $modes; do
  for corner in $corners; do
    log=$out/$mode-$corner.log
    echo "flat_timing: $mode at $corner, log in $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner sta -no_init -no_splash -threads "${NUM_CORES:-4}" -exit scripts/flat_timing.tcl \
      > "$log" 2>&1
    code=$?
    grep -E "^flat_timing: (FAIL|$mode $corner)" "$log"
    verdict=$(grep -E "^FLAT TIMING (PASS|FAIL)" "$log" | tail -n 1)
    if [ $code -ne 0 ] || [[ $verdict != "FLAT TIMING PASS"* ]]; then
      status=1
      tail -5 "$log" | grep -E "Error|error" || true
      summary+=("$mode $corner FAIL")
    else
      summary+=("$mode $corner PASS")
    fi
  done
done

printf 'flat_timing: %s\n' "${summary[@]}"
if [ $status -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
