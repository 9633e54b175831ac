#!/usr/bin/env bash
# sram_gate_area.py on the kit's netlists, then on spoiled copies that it must refuse
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../flow/scripts/sram_gate_area.py
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Kit netlists
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    if ! python3 "$script" "$kit/spice/$macro.spice" "$macro" "$kit/lef/$macro.lef" --table "$work/$macro.tsv" \
        > "$work/$macro.log" 2>&1; then
        echo "FAIL: $macro refused"; cat "$work/$macro.log"; failed=1; continue
    fi

    # din0 reaches one flop's D (nfet 1 x 0.15, pfet 3 x 0.15), clk0 one inverter (1.12 and 0.36 x 0.15)
    if grep -qP '^din0\[7\]\t0\.6000\t2\tno\t' "$work/$macro.tsv" && grep -qP '^clk0\t0\.2220\t2\tno\t' "$work/$macro.tsv"; then
        echo "pass: $macro read, din0 0.6000 and clk0 0.2220 um2"
    else
        echo "FAIL: $macro gave other figures"; cat "$work/$macro.log"; failed=1
    fi
done

# Spoiled copies of the 256x32
macro=sky130_sram_1kbyte_1rw1r_32x256_8
netlist=$kit/spice/$macro.spice
lef=$kit/lef/$macro.lef
awk 'tolower($1) == ".subckt" && tolower($2) == "sky130_fd_bd_sram__openram_dff" { skip = 1 }
     !skip { print }
     skip && tolower($1) == ".ends" { skip = 0 }' "$netlist" > "$work/no_dff.spice"
sed 's/\bPIN web0\b/PIN wen0/; s/\bEND web0\b/END wen0/' "$lef" > "$work/renamed.lef"
sed '0,/sky130_fd_pr__pfet_01v8 W=3 L=0.15/s//sky130_fd_pr__pfet_01v8 L=0.15/' "$netlist" > "$work/no_width.spice"
sed '0,/^Xpinv_nmos Z A gnd gnd/s//Xpinv_nmos Z A gnd/' "$netlist" > "$work/short_line.spice"
sed 's/^\(X10\(09\|10\) a_161_[0-9]*# \)D /\1D_open /' "$netlist" > "$work/no_gate.spice"
sed '/^\.subckt sky130_fd_bd_sram__openram_dff /a R1 D Q 100' "$netlist" > "$work/resistor.spice"

refused() {
    local name=$1 expected=$2
    shift 2
    if python3 "$script" "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL: $name was read as good"; failed=1
    elif grep -q "$expected" "$work/$name.log"; then
        echo "pass: $name refused: $(tail -n 1 "$work/$name.log")"
    else
        echo "FAIL: $name refused for another reason: $(tail -n 1 "$work/$name.log")"; failed=1
    fi
}
refused no_dff "unknown subcircuit sky130_fd_bd_sram__openram_dff" "$work/no_dff.spice" "$macro" "$lef"
refused renamed "input pin wen0 of the LEF is no port" "$netlist" "$macro" "$work/renamed.lef"
refused no_width "device has no W" "$work/no_width.spice" "$macro" "$lef"
refused short_line "has 3 nodes, not 4" "$work/short_line.spice" "$macro" "$lef"
refused no_gate "input pin din0\[0\] of $macro reaches no transistor gate" "$work/no_gate.spice" "$macro" "$lef"
refused resistor "device line not handled: R1 D Q 100" "$work/resistor.spice" "$macro" "$lef"
exit $failed
