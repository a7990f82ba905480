#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- SETTING ...]")
    stamp = sys.argv[1]
    rest = sys.argv[2:]
    settings = []
    if "--" in rest:
        split = rest.index("--")
        settings = rest[split + 1:]
        rest = rest[:split]

    # hash file contents and the settings, not dates
    digest = hashlib.sha256()
    for name in rest:
        digest.update(name.encode() + b"\0")
        if not os.path.exists(name):
            digest.update(b"missing\0")
            continue
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    value = digest.hexdigest() + "\n"

    # rewrite the stamp only when the content changed, so make reruns the stage
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
        print(f"stamp: {stamp} changed, stage will run")


if __name__ == "__main__":
    main()
