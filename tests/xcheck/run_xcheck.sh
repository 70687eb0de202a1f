#!/usr/bin/env bash
# Four-state reset check in Icarus
set -u
cd "$(dirname "$0")/../.."

# DESIGN names the design file: designs/calicut_mud.json (base) or designs/calicut_mud_final.json (final,
# after make build/rtl-final/.done)
design=${DESIGN:-designs/calicut_mud.json}
build=build/bench/xcheck-$(basename "$design" .json)
mkdir -p "$build"

# take the RTL file list from the design file
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#files[@]} -eq 0 ]; then
  echo "xcheck: no RTL files in $design"
  exit 1
fi

echo "xcheck: compiling ${#files[@]} RTL files with Icarus"
if ! iverilog -g2012 -o "$build/sim" -s calicut_mud_xcheck_tb tb/models/*.sv "${files[@]}" \
    tests/xcheck/calicut_mud_xcheck_tb.sv > "$build/compile.log" 2>&1; then
  head -30 "$build/compile.log"
  echo "xcheck: compile failed"
  exit 1
fi

echo "xcheck: simulating $*"
timeout 600 vvp -n "$build/sim" "$@" | tee "$build/sim.log"
last=$(grep -v "finish called" "$build/sim.log" | tail -n 1)
[ "$last" = "XCHECK PASS" ]
