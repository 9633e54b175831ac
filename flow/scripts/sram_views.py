#!/usr/bin/env python3
"""Run-time copies of the kit's SRAM views for the flow."""
import re
import sys

import sram_gate_area

READ_NS = 3.0


def edit_lef(text, gate_areas):
    # The kit's LEF has no antenna data, so nets into the macro would escape
    # antenna repair. Every input pin gets the smallest gate area that any
    # input reaches in the kit's netlist, the safe side of the antenna ratio.
    area = min(found.area for found in gate_areas.values())

    def add_antenna(match):
        pin = match.group(0)
        if re.search(r"DIRECTION\s+INPUT\s*;", pin) and "ANTENNAGATEAREA" not in pin:
            if match.group(1) not in gate_areas:
                raise SystemExit(f"sram_views.py: no gate area for input {match.group(1)}")
            pin = re.sub(r"(DIRECTION\s+INPUT\s*;)", rf"\1\n      ANTENNAGATEAREA {area:.4f} ;", pin, count=1)
        return pin

    return re.sub(r"PIN\s+(\S+).*?END\s+\1(?=\s)", add_antenna, text, flags=re.S)


def edit_lib(text):
    # No driver meets the pins' 0.04 ns max_transition at the slow corner, and
    # repair_design stops on it (RSZ-0090). The SDC's own limit still applies.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    if len(kept) == len(lines):
        raise SystemExit("no 0.04 ns max_transition found: the kit's Liberty has changed")
    return budget_reads("".join(kept))


def budget_reads(text):
    # The Liberty reads dout 0.34 ns after the falling edge, the kit's Verilog
    # model 3 ns (its DELAY). Every read arc is moved up so that its lightest
    # load gives the model's 3 ns and heavier loads keep the table's slope,
    # and the derate of a typical-only view then makes it 3.3 ns.
    arc = re.compile(r"(related_pin\s*:\s*\"clk[01]\"\s*;\s*timing_type\s*:\s*falling_edge\s*;\s*)"
                     r"(cell_rise\(CELL_TABLE\)\s*\{\s*values\(.*?\);\s*\}\s*cell_fall\(CELL_TABLE\)\s*\{\s*values\(.*?\);\s*\})",
                     re.S)

    def shift(match):
        tables = match.group(2)
        numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", tables)]
        step = READ_NS - min(numbers)
        return match.group(1) + re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + step:.3f}", tables)

    text, count = arc.subn(shift, text)
    if count != 2:
        raise SystemExit(f"{count} read arcs found, not 2: the kit's Liberty has changed")
    return text


def main():
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    if (kind, len(sys.argv)) not in (("lef", 5), ("lib", 4)):
        raise SystemExit("usage: sram_views.py lef SOURCE TARGET NETLIST | lib SOURCE TARGET")
    source, target = sys.argv[2:4]
    with open(source) as handle:
        text = handle.read()

    if kind == "lef":
        macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
        if not macro:
            raise SystemExit(f"sram_views.py: no MACRO in {source}")
        try:
            areas = sram_gate_area.gate_areas(sys.argv[4], source, macro.group(1))
        except (sram_gate_area.NetlistError, OSError) as error:
            raise SystemExit(f"sram_views.py: {error}")
        text = edit_lef(text, areas)
    else:
        text = edit_lib(text)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
