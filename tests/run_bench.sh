#!/usr/bin/env bash
# Top-level testbench runner
set -u
cd "$(dirname "$0")/.."

design=${DESIGN:-designs/calicut_mud.json}
bench_dir=${BENCH_BUILD:-build/bench}
build=$bench_dir/verilator
logs=$bench_dir/logs
mkdir -p "$build" "$logs"

if [ ! -f "$design" ]; then
  echo "run_bench: $design is missing"
  exit 1
fi

# read the RTL, the bench and the runs from the design file
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
key = sys.argv[2]
if key == "files":
    print("\n".join(design["files"] + [f for f in bench["files"] if f not in design["files"]]))
elif key == "plusargs":
    print("\n".join(bench["plusargs"]))
elif key == "top":
    print(bench["top"])
elif key == "timescale":
    print(bench.get("timescale", "1ns/1ps"))
EOF
}

top=$(read_design top) || exit 1
timescale=$(read_design timescale) || exit 1
mapfile -t files < <(read_design files)
mapfile -t runs < <(read_design plusargs)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
models=(tb/models/*.sv)

for f in "${files[@]}" "${models[@]}"; do
  if [ ! -f "$f" ]; then
    echo "run_bench: source $f is missing"
    exit 1
  fi
done

# build with two jobs, simulate on one thread
echo "run_bench: building $top from ${#files[@]} files and ${#models[@]} models"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
    --top-module "$top" -j 2 --threads 1 -Mdir "$build" -o sim \
    "${models[@]}" "${files[@]}" > "$logs/build.log" 2>&1; then
  grep -E "%Error" "$logs/build.log" | head -20
  echo "run_bench: build failed, see $logs/build.log"
  exit 1
fi
echo "run_bench: built in $(( $(date +%s) - start )) s"

# run each entry as signoff does, with the core period last
failed=0
total_ms=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  t0=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/sim" $run +period_ns=0.909 > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - t0) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep '^FIGURE' "$log" | sed 's/^/  /'
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "run_bench: $name passed in $ms ms"
  else
    failed=$(( failed + 1 ))
    echo "run_bench: $name FAILED in $ms ms (exit $status), see $log"
    grep -m 3 'BENCH FAIL' "$log" | cut -c1-400 | sed 's/^/  /'
  fi
done

echo "run_bench: ${#runs[@]} runs, $failed failed, $total_ms ms of simulation"
if [ $total_ms -ge 40000 ]; then
  echo "run_bench: the runs took $total_ms ms together, above the 40 s budget"
  failed=$(( failed + 1 ))
fi
[ $failed -eq 0 ]
