#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed DEF."""
import re
import sys

LIMIT = 0.32
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py DEF")
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print("FAIL no COMPONENTS section")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    cells = [m for m in masters if m.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not PHYSICAL.match(m)]
    if not cells:
        print("FAIL no standard cells found")
        return 1
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = slvt / len(cells)
    print(f"slvt share: {slvt} of {len(cells)} cells, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print("FAIL SLVT share over the limit")
        return 1
    print("slvt share: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
