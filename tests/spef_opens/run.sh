#!/usr/bin/env bash
# spef_opens.py on three small SPEFs written here: a net joined through its
# resistors must pass, the same net with one resistor taken out must be named
# as open, and a file cut inside a net must be refused.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../flow/scripts/spef_opens.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

header='*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 clk_net
*2 u_buf
*3 u_ff_a
*4 u_ff_b
'
net='*D_NET *1 0.01
*CONN
*I *2:X O
*I *3:CLK I
*I *4:CLK I
*CAP
1 *1:1 0.005
*RES
1 *2:X *1:1 10
2 *1:1 *3:CLK 10
3 *1:1 *4:CLK 10
*END
'
printf '%s\n%s' "$header" "$net" > "$work/whole.spef"
printf '%s\n%s' "$header" "$(printf '%s' "$net" | grep -v '^3 \*1:1')" > "$work/open.spef"
printf '%s\n%s' "$header" "$(printf '%s' "$net" | head -n 8)" > "$work/cut.spef"

failed=0
python3 "$script" "$work/whole.spef" --out "$work/whole.txt"
if [ -s "$work/whole.txt" ]; then echo "FAIL: a whole net was named open"; failed=1; else echo "pass: whole net not named"; fi
python3 "$script" "$work/open.spef" --out "$work/open.txt"
if grep -qx clk_net "$work/open.txt"; then echo "pass: open net named"; else echo "FAIL: the open net was not named"; failed=1; fi
if python3 "$script" "$work/cut.spef" --out "$work/cut.txt"; then echo "FAIL: a cut file was read as whole"; failed=1; else echo "pass: cut file refused"; fi
exit $failed
