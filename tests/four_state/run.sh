#!/bin/bash
# Four-state simulation of porrima_svs in Icarus: no control output may be X or Z after reset.
# With --broken, rst_core_n is held unknown and the run must fail.
set -euo pipefail

cd "$(dirname "$0")/../.."
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
fi

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "four-state: $tool not found"; exit 1; }
done
: "${PDK_ROOT:?four-state: PDK_ROOT is not set}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
srams="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
  [ -f "$file" ] || { echo "four-state: $file missing"; exit 1; }
done

work=build/four_state
[ $broken = 1 ] && work=build/four_state_broken
rm -rf "$work"
mkdir -p "$work"

# Icarus rejects the kit models as they stand, because mem is used above its declaration.
# The copies declare it first and print no read or write trace.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  python3 - "$srams/$macro.v" "$work/$macro.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
declaration = re.search(r"^\s*reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
verbose = re.search(r"^(\s*parameter VERBOSE = )1( ;[^\n]*\n)", text, re.M)
if not declaration or not verbose:
    sys.exit("four-state: the layout of %s is not the expected one" % sys.argv[1])
text = text[:declaration.start()] + text[declaration.end():]
text = re.sub(r"^(\s*parameter VERBOSE = )1( ;[^\n]*\n)",
              lambda match: match.group(1) + "0" + match.group(2) + "  reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];\n",
              text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
done

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
defines="-DFUNCTIONAL -DUNIT_DELAY="
[ $broken = 1 ] && defines="$defines -DBROKEN_RESET"

# The kit's Icarus notes about constant selects in always_comb are expected and kept out of the log's tail.
iverilog -g2012 $defines -s porrima_svs_four_state_tb -o "$work/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work"/sky130_sram_*.v $rtl \
  tests/four_state/porrima_svs_four_state_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -v "sorry: constant selects" "$work/compile.log" | tail -20; echo "four-state: compile failed"; exit 1; }
timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
tail -n 12 "$work/sim.log"

passed=0
if grep -qx "FOUR-STATE PASS" "$work/sim.log" && ! grep -q "FOUR-STATE FAIL" "$work/sim.log"; then
  passed=1
fi
if [ $broken = 1 ]; then
  if [ $passed = 1 ]; then
    echo "four-state: the run with an unknown rst_core_n passed, so the check sees nothing"
    exit 1
  fi
  echo "four-state: the run with an unknown rst_core_n failed, as it must"
  exit 0
fi
[ $passed = 1 ] || { echo "four-state: FAIL"; exit 1; }
echo "four-state: PASS"
