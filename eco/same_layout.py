#!/usr/bin/env python3
"""Check that an engine's final DEF after the change is its base's, byte for byte."""
import hashlib
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) != 3:
        print("same layout: FAIL usage: same_layout.py BASE.def CHANGED.def")
        return 1
    try:
        base, changed = digest(sys.argv[1]), digest(sys.argv[2])
    except OSError as error:
        print(f"same layout: FAIL {error}")
        return 1
    print(f"same layout: base {sys.argv[1]} sha256 {base}")
    print(f"same layout: change {sys.argv[2]} sha256 {changed}")
    if base != changed:
        print("same layout: FAIL the final DEF differs from the base's")
        return 1
    print("same layout: PASS the final DEF is the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
