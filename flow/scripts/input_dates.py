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
        sys.exit("usage: input_dates.py restore MANIFEST FILE... | record MANIFEST")
    action, manifest_path, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    # The contents are taken when the build starts and kept as the manifest
    # only once it has finished, so an input edited during a build counts as
    # changed next time.
    pending = manifest_path + ".pending"
    if action == "record":
        if not os.path.exists(pending):
            sys.exit(f"{pending} is missing: no build was started through input_dates.py restore")
        os.replace(pending, manifest_path)
        return
    manifest = read_manifest(manifest_path)
    changed = 0
    os.makedirs(os.path.dirname(os.path.abspath(manifest_path)), exist_ok=True)
    with open(pending, "w") as handle:
        for path in files:
            content = digest(path)
            handle.write(f"{content} {path}\n")
            if manifest.get(path) == content:
                os.utime(path, (OLD_DATE, OLD_DATE))
            else:
                changed += 1
    print(f"input_dates: {len(files) - changed} inputs unchanged, {changed} new or changed")


if __name__ == "__main__":
    main()
