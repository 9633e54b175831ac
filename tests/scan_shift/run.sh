#!/bin/bash
# Scan shift through every chain of a stitched porrima_svs netlist, Icarus with the kit cell models.
# Usage: tests/scan_shift/run.sh [--broken] NETLIST
# With --broken, the middle flop of chain 3 takes its own Q on SCD in a copy of the netlist, and the run must fail.
set -euo pipefail

broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
[ $# -eq 1 ] || { echo "usage: $0 [--broken] NETLIST"; exit 1; }
[ -f "$1" ] || { echo "scan shift: netlist $1 not found"; exit 1; }
netlist=$(realpath "$1")

cd "$(dirname "$0")/../.."
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "scan shift: $tool not found"; exit 1; }
done
: "${PDK_ROOT:?scan shift: PDK_ROOT is not set}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "scan shift: $file missing"; exit 1; }
done

work=build/scan_shift
[ $broken = 1 ] && work=build/scan_shift_broken
rm -rf "$work"
mkdir -p "$work"

# Chain lengths come from the netlist given, also in the broken run
if [ $broken = 1 ]; then
  lengths=$(python3 tests/scan_shift/scan_chains.py "$netlist" --cut 3 --out "$work/netlist.v")
  netlist="$work/netlist.v"
else
  lengths=$(python3 tests/scan_shift/scan_chains.py "$netlist")
fi

# Flops get a 1 ns clock-to-Q and every other cell none, so a flop behind a
# deeper clock branch (gate or tree buffers) samples before its neighbour's Q moves.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/sim.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/scan_shift/sram_stubs.v "$netlist" \
  tests/scan_shift/scan_shift_tb.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "scan shift: compile failed"; exit 1; }

seed=${SEED:-1}
timeout 1200 vvp -n "$work/sim.vvp" $lengths +seed=$seed > "$work/sim.log" 2>&1 || true
tail -n 12 "$work/sim.log"
grep -q "^SCAN SHIFT PASS" "$work/sim.log" || { echo "scan shift: failed, log in $work/sim.log"; exit 1; }
