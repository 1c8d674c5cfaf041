#!/usr/bin/env python3
"""Flat slack of the slice port paths against the slice alone."""
import csv
import sys

LIMIT_PS = 20.0


def read(paths):
    rows = []
    for path in paths:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for row in reader:
                rows.append(row)
    return rows


def value(text):
    return None if text == "none" else float(text)


def main():
    if len(sys.argv) < 3:
        print("usage: flat_table.py SLICE_TSV... -- FLAT_TSV...")
        return 2
    split = sys.argv.index("--")
    alone = read(sys.argv[1:split])
    flat = read(sys.argv[split + 1:])
    if not alone or not flat:
        print("FAIL no rows read")
        return 1

    # Slack of the slice alone, by group, mode and corner
    own = {}
    for row in alone:
        own[(row["group"], row["mode"], row["corner"])] = (value(row["setup_ps"]), value(row["hold_ps"]))

    # Compare every instance's ports with the slice's own
    worse = []
    missing = []
    print("instance | group | mode | corner | setup flat / alone | hold flat / alone | launch / capture clock, skew")
    for row in flat:
        key = (row["group"], row["mode"], row["corner"])
        if key not in own:
            missing.append(key)
            continue
        setup_alone, hold_alone = own[key]
        setup_flat, hold_flat = value(row["setup_ps"]), value(row["hold_ps"])
        cells = []
        for check, flat_slack, alone_slack in (("setup", setup_flat, setup_alone), ("hold", hold_flat, hold_alone)):
            if flat_slack is None or alone_slack is None:
                # A path that the top holds constant (scan in functional
                # mode) has no flat figure, which is no loss
                cells.append("none" if flat_slack is None else f"{flat_slack:.1f} / none")
                if alone_slack is None and flat_slack is not None:
                    missing.append(key + (row["instance"], check))
                continue
            cells.append(f"{flat_slack:.1f} / {alone_slack:.1f}")
            if alone_slack - flat_slack > LIMIT_PS:
                worse.append((row["instance"],) + key + (check, alone_slack - flat_slack))
        launch, capture = value(row.get("launch_clock_ps", "none")), value(row.get("capture_clock_ps", "none"))
        clocks = "none" if launch is None or capture is None else f"{launch:.1f} / {capture:.1f}, {capture - launch:+.1f}"
        print(f"{row['instance']} | {row['group']} | {row['mode']} | {row['corner']} | {cells[0]} | {cells[1]} | {clocks}")

    for item in missing:
        print(f"FAIL no matching figure for {item}")
    for instance, group, mode, corner, check, loss in worse:
        print(f"FAIL {instance} {group} {mode} {corner} {check}: {loss:.1f} ps worse flat than alone")
    if missing or worse:
        return 1
    print(f"flat: every slice port path within {LIMIT_PS:.0f} ps of the slice's own slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
