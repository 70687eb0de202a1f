#!/usr/bin/env bash
# LLR output stage equivalence and port cone
set -u
cd "$(dirname "$0")/../.."

usage() {
  cat <<EOF
usage: tests/formal/prove_skid.sh [--out DIR] [--slice-lib FILE] [--break]
EOF
}

out=build/formal-skid
slice_lib=build/planned-base/mud_slice_slow.lib
break_copy=0
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --slice-lib) slice_lib=$2; shift 2 ;;
    --break) break_copy=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

fail() {
  echo "prove_skid: FAIL $*"
  exit 1
}

for tool in git sby yosys yices-smt2 python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_lib=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib* 2>/dev/null | head -n 1)
[ -n "$cell_lib" ] || fail "no ASAP7 sequential Liberty file under $flow_home/platforms/asap7"
[ -f "$slice_lib" ] || fail "slice Liberty view $slice_lib is missing (make planned)"

src=$out/src
rm -rf "$out"
mkdir -p "$src"

# Take the reference from the commit that added the skid buffer, before PORT_READY existed, and rename it so
# that both versions can sit in one miter.
reference=9071f695f3f6bbab85516669b6b6602df483667e
echo "prove_skid: reference mud_skid_buffer from commit ${reference:0:7}"
git show "$reference:rtl/top/mud_skid_buffer.sv" > "$src/reference.sv" 2> "$out/git.log" \
  || fail "cannot read rtl/top/mud_skid_buffer.sv at $reference (see $out/git.log)"
sed 's/^module mud_skid_buffer #(/module mud_skid_buffer_ref #(/' "$src/reference.sv" > "$src/mud_skid_buffer_ref.sv"
grep -q '^module mud_skid_buffer_ref #(' "$src/mud_skid_buffer_ref.sv" || fail "reference module was not renamed"

# stage the work tree's module, or a copy whose spare entry loads only into a free main entry
cp rtl/top/mud_skid_buffer.sv "$src/mud_skid_buffer.sv"
if [ $break_copy -eq 1 ]; then
  sed -i 's/^    assign spare_load = push;$/    assign spare_load = main_free \&\& push;/' "$src/mud_skid_buffer.sv"
  if cmp -s rtl/top/mud_skid_buffer.sv "$src/mud_skid_buffer.sv"; then
    fail "the broken copy is unchanged: no line 'assign spare_load = push;'"
  fi
  echo "prove_skid: broken copy, spare_load = main_free && push with PORT_READY"
fi
cp tests/formal/skid_miter.sv rtl/common/mud_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv "$src/"
cp tests/formal/skid_buffer.sby "$out/"

# prove each pairing, WIDTH 112 and scan_en low
status=0
for task in port_common port_reset flop_common flop_reset; do
  echo "prove_skid: $task running"
  start=$(date +%s)
  (cd "$out" && sby -j 1 -f skid_buffer.sby "$task") > "$out/$task.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  result=$(awk '{print $1; exit}' "$out/skid_buffer_$task/status" 2>/dev/null)
  if [ "$result" = "PASS" ] && grep -q 'summary: successful proof by k-induction' "$out/$task.log"; then
    echo "prove_skid: $task PASS in $seconds s, proven by k-induction"
  else
    status=1
    echo "prove_skid: $task ${result:-ERROR} in $seconds s, see $out/$task.log"
    grep -E 'Assert failed|Assumptions are unsatisfiable|ERROR|Writing trace' "$out/$task.log" | head -n 8 | sed 's/^/  /'
  fi
done

# synthesize the top with the slices as black boxes, as the flow does
echo "prove_skid: synthesizing calicut_mud for the cone of llr_ready"
top_files=$(ls rtl/common/*.sv rtl/top/*.sv | grep -v '/mud_skid_buffer\.sv$' | tr '\n' ' ')
if ! yosys -q -l "$out/calicut_mud_synth.log" -p "
    read_liberty -lib $cell_lib
    read_liberty -lib $slice_lib
    read_slang --top calicut_mud --blackboxed-module mud_slice $top_files $src/mud_skid_buffer.sv
    hierarchy -check -top calicut_mud
    synth -flatten -top calicut_mud
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
    write_json $out/calicut_mud.json" > /dev/null 2>&1; then
  grep -m 5 -i 'error' "$out/calicut_mud_synth.log" | sed 's/^/  /'
  fail "synthesis of calicut_mud failed, see $out/calicut_mud_synth.log"
fi

# trace llr_ready to the pins that it reaches
python3 tests/formal/port_cone.py "$out/calicut_mud.json" --top calicut_mud --port llr_ready || status=1

if [ $status -eq 0 ]; then
  echo "prove_skid: PASS"
else
  echo "prove_skid: FAIL"
fi
exit $status
