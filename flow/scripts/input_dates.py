#!/usr/bin/env python3
"""Make's stage reuse by content: inputs unchanged since the last build get an old date."""

import hashlib
import os
import sys

OLD_DATE = 946684800  # 2000-01-01, older than any build result


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_manifest(path):
    manifest = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) != 2:
                    sys.exit(f"{path}: unreadable line: {line.rstrip()}")
                manifest[parts[1]] = parts[0]
    return manifest


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("restore", "record"):
        sys.exit("usage: input_dates.py restore|record MANIFEST FILE...")
    action, manifest_path, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    if action == "record":
        os.makedirs(os.path.dirname(os.path.abspath(manifest_path)), exist_ok=True)
        with open(manifest_path, "w") as handle:
            for path in files:
                handle.write(f"{digest(path)} {path}\n")
        return
    manifest = read_manifest(manifest_path)
    changed = 0
    for path in files:
        if manifest.get(path) == digest(path):
            os.utime(path, (OLD_DATE, OLD_DATE))
        else:
            changed += 1
    print(f"input_dates: {len(files) - changed} inputs unchanged, {changed} new or changed")


if __name__ == "__main__":
    main()
