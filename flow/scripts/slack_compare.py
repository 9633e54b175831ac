#!/usr/bin/env python3
"""Worst setup and hold path of each mode in two sign-off reports, as a reStructuredText table."""
import json
import re
import sys


def worst_paths(path):
    with open(path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    slack = checks["slack"] if isinstance(checks, dict) else next(c for c in checks if c.get("name") == "slack")
    worst = {}
    for item in slack["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "hold"):
            continue
        match = re.match(r"(-?[0-9.]+) ns \(at least [^)]*\), (.*)", item["text"])
        if not match:
            raise SystemExit(f"slack_compare.py: unread item {item['name']}: {item['text']}")
        value = float(match.group(1))
        key = (mode, kind)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, corner, match.group(2))
    if not worst:
        raise SystemExit(f"slack_compare.py: no setup or hold item in {path}")
    return worst


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: slack_compare.py BASE_REPORT.json ECO_REPORT.json")
    base = worst_paths(sys.argv[1])
    eco = worst_paths(sys.argv[2])
    if set(base) != set(eco):
        raise SystemExit("slack_compare.py: the two reports time different modes")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode, check")
    print("     - Base block")
    print("     - ECO")
    for mode, kind in sorted(base):
        print(f"   * - {mode}, {kind}")
        for figures in (base[(mode, kind)], eco[(mode, kind)]):
            value, corner, path = figures
            print(f"     - {value:+.3f} ns at {corner.split('_')[0]}: {path}")


if __name__ == "__main__":
    main()
