#!/usr/bin/env bash
# Scan shift simulation of the placed and routed netlists
set -u
cd "$(dirname "$0")/../.."

usage() {
  cat <<EOF
usage: tests/scan/run_scan_shift.sh [--level mud_slice|calicut_mud|all] [--rev base|final]
         [--slice-netlist FILE | --slice-odb FILE] [--top-netlist FILE | --top-odb FILE]
         [--break [CHAIN]] [--out DIR]
EOF
}

rev=base
level=all
slice_netlist=""
slice_odb=""
top_netlist=""
top_odb=""
break_chain=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --rev) rev=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --slice-odb) slice_odb=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-odb) top_odb=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --break)
      if [[ ${2:-} =~ ^[0-9]+$ ]]; then break_chain=$2; shift 2; else break_chain=0; shift; fi ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "run_scan_shift: FAIL unknown option $1"; exit 2 ;;
  esac
done

build=${BUILD:-build}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
jobs=${NUM_CORES:-4}
out=${out:-$build/scan/$rev${break_chain:+-break}}
case "$level" in
  all) levels="mud_slice calicut_mud" ;;
  mud_slice|calicut_mud) levels=$level ;;
  *) usage; echo "run_scan_shift: FAIL unknown level $level"; exit 2 ;;
esac
# Take the slice from the variant that its views were written from (the engineering change, where there is one)
if [ -z "$slice_netlist$slice_odb" ]; then
  variant=$rev
  [ -f "$build/mud_slice-$rev/views/variant" ] && variant=$(cat "$build/mud_slice-$rev/views/variant")
  slice_netlist=$build/mud_slice-$rev/results/asap7/mud_slice/$variant/6_final.v
fi
if [ -z "$top_netlist$top_odb" ]; then
  top_netlist=$build/calicut_mud-$rev/results/asap7/calicut_mud/$rev/6_final.v
fi

fail() {
  echo "run_scan_shift: FAIL $*"
  exit 1
}

# Check the tools
for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out/netlist" || fail "cannot create $out"

# Fetch a netlist, writing it from the database when one is given
fetch_netlist() {
  local name=$1 netlist=$2 odb=$3
  local target=$out/netlist/$name.v
  if [ -n "$odb" ]; then
    [ -f "$odb" ] || fail "no database $odb"
    command -v openroad > /dev/null || fail "openroad is not installed"
    echo "run_scan_shift: writing the $name netlist from $odb"
    SCAN_ODB=$odb SCAN_NETLIST=$target openroad -no_init -exit -threads "$jobs" tests/scan/write_netlist.tcl \
      > "$out/netlist/$name.log" 2>&1 || { tail -20 "$out/netlist/$name.log"; fail "write_netlist on $odb"; }
  else
    [ -f "$netlist" ] || fail "no netlist $netlist"
    echo "run_scan_shift: taking the $name netlist from $netlist"
    [ "$netlist" -ef "$target" ] || cp "$netlist" "$target" || fail "cannot copy $netlist"
  fi
}
fetch_netlist mud_slice "$slice_netlist" "$slice_odb"
if [[ $levels == *calicut_mud* ]]; then
  fetch_netlist calicut_mud "$top_netlist" "$top_odb"
fi

# Build cell models from the platform's Liberty; the clock gate's model comes from tb/models
cells=$out/cells.v
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_*.lib* 2> /dev/null)
[ -n "$libraries" ] || fail "no ASAP7 Liberty under $platform/lib/NLDM"
if [ ! -s "$cells" ]; then
  echo "run_scan_shift: building cell models from $(echo "$libraries" | wc -w) Liberty files"
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(echo $libraries); write_verilog -noattr $cells" \
    > "$out/cells.log" 2>&1 || { tail -20 "$out/cells.log"; fail "yosys read_liberty"; }
fi
models=(tb/models/*.sv)

status=0
for name in $levels; do
  work=$out/$name
  rm -rf "$work" && mkdir -p "$work"
  netlists=("$out/netlist/mud_slice.v")
  options=()
  if [ "$name" = calicut_mud ]; then
    netlists+=("$out/netlist/calicut_mud.v")
    # Build the slice's library and the top serially: with parallel jobs the top was once linked against a
    # half-written slice archive
    options=(-DTOP_LEVEL --hierarchical --build-jobs 1 tests/scan/scan_shift.vlt)
  fi

  # Trace the chains in the netlist: length, inversions and clock of each
  echo "run_scan_shift: tracing the chains of $name"
  trace_args=(--models "$cells" "${models[@]}" --netlists "${netlists[@]}" --top "$name" --expect "$work/chains.txt")
  simulated=("${netlists[@]}")
  if [ -n "$break_chain" ]; then
    mkdir -p "$work/broken"
    trace_args+=(--break-chain "$break_chain" --broken-dir "$work/broken")
    simulated=()
    for netlist in "${netlists[@]}"; do simulated+=("$work/broken/$(basename "$netlist")"); done
  fi
  python3 tests/scan/scan_chains.py "${trace_args[@]}" 2>&1 | tee "$work/trace.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    echo "run_scan_shift: FAIL the chain trace of $name"
    status=1
    [ -s "$work/chains.txt" ] || continue
    [ -z "$break_chain" ] || continue
  fi

  # Compile the bench with Verilator
  echo "run_scan_shift: compiling $name with Verilator"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique --top-module scan_shift_tb "${options[@]}" \
      -Mdir "$work/obj" "$cells" "${models[@]}" "${simulated[@]}" tests/scan/scan_shift_tb.sv \
      > "$work/compile.log" 2>&1; then
    grep -m 20 -E "%Error|error:" "$work/compile.log"
    echo "run_scan_shift: FAIL compiling $name"
    status=1
    continue
  fi

  # Shift, starting from a random state
  echo "run_scan_shift: simulating $name"
  timeout 3600 "$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
    | tee "$work/sim.log"
  last=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$work/sim.log" | tail -n 1)
  if [ "$last" = "SCAN SHIFT PASS" ]; then
    echo "run_scan_shift: $name PASS"
  else
    echo "run_scan_shift: FAIL $name${break_chain:+, with chain $break_chain cut}: ${last:-no verdict from the bench}"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "SCAN CHAINS PASS"
else
  echo "SCAN CHAINS FAIL"
fi
exit $status
