#!/usr/bin/env bash
# Run-time SRAM Liberty from sram_views.py on the kit's views, then on spoiled copies that it must refuse
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../flow/scripts/sram_views.py
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_sram_macros
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Kit views: the four read tables of each macro start at 3 ns, and nothing else
# changes but the dropped pin limits
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    source=$kit/lib/${macro}_TT_1p8V_25C.lib
    if [ ! -f "$source" ]; then
        echo "FAIL: $source missing"; failed=1; continue
    fi
    if ! python3 "$script" lib "$source" "$work/$macro.lib" > "$work/$macro.log" 2>&1; then
        echo "FAIL: $macro refused"; cat "$work/$macro.log"; failed=1; continue
    fi
    starts=$(grep -c 'values("3\.000, ' "$work/$macro.lib")
    changed=$(diff "$source" "$work/$macro.lib" | grep -c '^<')
    limits=$(diff "$source" "$work/$macro.lib" | grep -c '^< *max_transition *: *0\.04;')
    reads=$(diff "$source" "$work/$macro.lib" | grep -c '^> *"\?\(values("\)\?3\.')
    if [ "$starts" = 4 ] && [ "$reads" = 12 ] && [ "$changed" = $((12 + limits)) ] && [ "$limits" -gt 0 ]; then
        echo "pass: $macro, 4 read tables from 3.000 ns, $limits pin limits dropped, nothing else changed"
    else
        echo "FAIL: $macro gave $starts tables from 3.000, $reads read rows and $changed changed lines ($limits limits)"
        failed=1
    fi
done

# Spoiled copies of the 256x32
macro=sky130_sram_1kbyte_1rw1r_32x256_8
source=$kit/lib/${macro}_TT_1p8V_25C.lib
sed '0,/timing_type : falling_edge;/s//timing_type : rising_edge;/' "$source" > "$work/rising.lib"
sed 's/related_pin : "clk1";/related_pin : "clk_b";/' "$source" > "$work/renamed.lib"
sed '/max_transition *: *0\.04;/d' "$source" > "$work/no_limit.lib"

refused() {
    local name=$1 expected=$2
    if python3 "$script" lib "$work/$name.lib" "$work/$name.out" > "$work/$name.log" 2>&1; then
        echo "FAIL: $name was read as good"; failed=1
    elif grep -q "$expected" "$work/$name.log"; then
        echo "pass: $name refused: $(tail -n 1 "$work/$name.log")"
    else
        echo "FAIL: $name refused for another reason: $(tail -n 1 "$work/$name.log")"; failed=1
    fi
}
refused rising "1 read arcs found, not 2"
refused renamed "1 read arcs found, not 2"
refused no_limit "no 0.04 ns max_transition found"
exit $failed
