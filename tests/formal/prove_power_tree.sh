#!/usr/bin/env bash
# Preamble power tree under the surviving mutant
set -u
cd "$(dirname "$0")/../.."

usage() {
  cat <<EOF
usage: tests/formal/prove_power_tree.sh [--out DIR] [--break]
EOF
}

out=build/formal-power-tree
bit=25
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --break) bit=20; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

fail() {
  echo "prove_power_tree: FAIL $*"
  exit 1
}

for tool in yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

# Take add_power from the RTL and give a second copy the mutant, bit N of 'rows[r] & rows[r+2]' inverted in the
# fourth pass of the 3:2 tree, whose only triple has r = 0. Mutant 24 of the slice's draw is bit 25.
echo "prove_power_tree: add_power from rtl/slice/mud_pilot_corr.sv, mutant at bit $bit of the fourth pass"
python3 - rtl/slice/mud_pilot_corr.sv "$out/power_tree.sv" "$bit" <<'EOF' || fail "cannot build the harness"
import re
import sys

source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
match = re.search(r"  function automatic logic \[30:0\] add_power\(.*?  endfunction\n", text, re.S)
if not match:
    sys.exit("no function add_power")
original = match.group(0)
carry = "carry_bits = ((rows[r] & rows[r+1]) | (rows[r] & rows[r+2]) | (rows[r+1] & rows[r+2])) << 1;"
loop = "    while (count > 2) begin\n"
if original.count(carry) != 1 or original.count(loop) != 1:
    sys.exit("add_power has changed: its carry line or its loop is not found once")
mutant = original.replace("add_power(", "add_power_mutant(")
mutant = mutant.replace("    int          next;\n", "    int          next;\n    int          pass;\n")
mutant = mutant.replace(loop, "    pass = 0;\n" + loop + "      pass += 1;\n")
mutant = mutant.replace(carry, "carry_bits = ((rows[r] & rows[r+1]) | ((rows[r] & rows[r+2]) ^ "
                               f"((pass == 4 && r == 0) ? 31'd{1 << bit} : 31'd0)) | (rows[r+1] & rows[r+2])) << 1;")
if "pass += 1" not in mutant or "int          pass;" not in mutant:
    sys.exit("add_power has changed: its declarations are not as expected")
with open(target, "w") as handle:
    handle.write("module power_tree (\n  input  logic [30:0]  base,\n  input  logic [183:0] values,\n"
                 "  output logic        holds\n);\n\n")
    handle.write(original + "\n" + mutant + "\n")
    handle.write(f"  assign holds = add_power_mutant(base, values) == 31'(add_power(base, values) + 31'd{1 << (bit + 1)});\n\n")
    handle.write("endmodule\n")
EOF

# Prove for every base and every eight 23-bit squares that the mutant adds exactly 2^(N+1)
cat > "$out/prove.ys" <<EOF
read_slang $out/power_tree.sv
prep -top power_tree
flatten
sat -prove holds 1 -show-inputs -verify
EOF
echo "prove_power_tree: yosys sat on $out/power_tree.sv"
if yosys -q -l "$out/yosys.log" -s "$out/prove.ys" > /dev/null 2>&1; then
  grep -q "SUCCESS!" "$out/yosys.log" || fail "yosys ended without a proof (see $out/yosys.log)"
  echo "prove_power_tree: PASS the mutant adds exactly $((1 << (bit + 1))) to every update of p_sum"
  exit 0
fi
if grep -q "failed\|FAIL" "$out/yosys.log"; then
  fail "the mutant does not add a constant $((1 << (bit + 1))) (counterexample in $out/yosys.log)"
fi
fail "yosys stopped (see $out/yosys.log)"
