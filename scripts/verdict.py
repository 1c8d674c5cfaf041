#!/usr/bin/env python3
"""Verdict of a sign-off run, with the open items by their pending rows."""
import json
import sys


def main():
    if len(sys.argv) != 2:
        print("verdict: FAIL usage: verdict.py REPORT.json")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"verdict: FAIL cannot read {sys.argv[1]}: {error}")
        return 1
    print(f"verdict: {report.get('name', '?')} SIGNOFF {verdict}")
    if verdict == "PASS":
        return 0
    if verdict != "OPEN":
        print("verdict: FAIL neither PASS nor OPEN")
        return 1

    # every open item must stand on a 'tool:' row
    others = 0
    for check, result in checks.items():
        for item in result.get("items", []):
            if item.get("status") in ("pass", "n/a"):
                continue
            reason = item.get("pending", "")
            kind = "tool" if reason.startswith("tool:") else "OTHER"
            print(f"verdict: open {check}:{item.get('name')} ({kind})")
            others += kind != "tool"
        if result.get("status") not in ("pass", "n/a", "open") and not result.get("items"):
            print(f"verdict: open {check} with no items")
            others += 1
    if others:
        print(f"verdict: FAIL {others} open items are not 'tool:' rows")
        return 1
    print("verdict: PASS open only on 'tool:' rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
