#!/usr/bin/env python3
"""Flat timing of the engine, by class and instance."""
import csv
import sys

LIMIT_PS = 20.0
PORT_GROUPS = ("record", "credit", "transmit", "event", "scan")
SLICE_CLASSES = PORT_GROUPS + ("inside",)
TOP_CLASSES = ("engine_ports", "engine_registers", "overall")
TOP = "bfd_top"
COLUMNS = ("level", "instance", "group", "mode", "corner", "setup_ps", "hold_ps")


def value(text):
    return None if text == "none" else float(text)


def read(paths, faults):
    rows = []
    for path in paths:
        try:
            with open(path, newline="") as handle:
                lines = handle.read().splitlines()
        except OSError:
            faults.append(f"{path} cannot be read")
            continue
        if not lines:
            faults.append(f"{path} is empty")
            continue
        header = lines[0].split("\t")
        if any(column not in header for column in COLUMNS):
            faults.append(f"{path} line 1: header lacks one of {', '.join(COLUMNS)}")
            continue
        count = 0
        for number, fields in enumerate(csv.reader(lines[1:], delimiter="\t"), start=2):
            if len(fields) != len(header):
                faults.append(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
                continue
            row = dict(zip(header, fields))
            try:
                row["setup"] = value(row["setup_ps"])
                row["hold"] = value(row["hold_ps"])
            except ValueError:
                faults.append(f"{path} line {number}: slack '{row['setup_ps']}' or '{row['hold_ps']}' is no number")
                continue
            rows.append(row)
            count += 1
        if not count:
            faults.append(f"{path} has no rows")
    return rows


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 5 or arguments[0] != "--slices" or not arguments[1].isdigit() or "--" not in arguments[2:]:
        print("usage: flat_table.py --slices N SLICE_TSV... -- FLAT_TSV...")
        return 2
    slices = int(arguments[1])
    split = arguments.index("--", 2)
    alone_paths = arguments[2:split]
    flat_paths = arguments[split + 1:]
    faults = []
    alone = read(alone_paths, faults)
    flat = read(flat_paths, faults)
    print(f"flat: {len(alone)} rows of the slice alone, {len(flat)} flat rows from {len(flat_paths)} files")

    # Slack of the slice alone, by group, mode and corner
    own = {}
    for row in alone:
        own[(row["group"], row["mode"], row["corner"])] = (row["setup"], row["hold"])

    # Every class of every instance in every case
    found = {}
    for row in flat:
        key = (row["instance"], row["group"], row["mode"], row["corner"])
        if key in found:
            faults.append(f"{' '.join(key)}: two rows")
        found[key] = row
    cases = sorted({(row["mode"], row["corner"]) for row in flat})
    instances = sorted({row["instance"] for row in flat if row["instance"] != TOP})
    if len(instances) != slices:
        faults.append(f"{len(instances)} slice instances in the flat files, where the engine has {slices}")
    expected = [(instance, group) for instance in instances for group in SLICE_CLASSES]
    expected += [(TOP, group) for group in TOP_CLASSES]
    for mode, corner in cases:
        for instance, group in expected:
            if (instance, group, mode, corner) not in found:
                faults.append(f"{instance} {group} {mode} {corner}: no row")

    # No negative slack in any class, and a figure wherever a class has paths
    for row in flat:
        name = f"{row['instance']} {row['group']} {row['mode']} {row['corner']}"
        for check in ("setup", "hold"):
            slack = row[check]
            if slack is None:
                if row["group"] not in PORT_GROUPS:
                    faults.append(f"{name} {check}: no figure")
            elif slack < 0:
                faults.append(f"{name} {check}: {slack:.2f} ps, negative slack")

    # Compare every instance's ports with the slice's own
    margins = {}
    print("instance | group | mode | corner | setup flat / alone | hold flat / alone | launch / capture clock, skew")
    for row in flat:
        if row["group"] not in PORT_GROUPS:
            continue
        key = (row["group"], row["mode"], row["corner"])
        if key not in own:
            faults.append(f"{row['instance']} {' '.join(key)}: no figure of the slice alone")
            continue
        cells = []
        for check, flat_slack, alone_slack in zip(("setup", "hold"), (row["setup"], row["hold"]), own[key]):
            if flat_slack is None or alone_slack is None:
                # A path that the top holds constant (scan in functional
                # mode) has no flat figure, which is no loss
                cells.append("none" if flat_slack is None else f"{flat_slack:.1f} / none")
                if alone_slack is None and flat_slack is not None:
                    faults.append(f"{row['instance']} {' '.join(key)} {check}: no figure of the slice alone")
                continue
            cells.append(f"{flat_slack:.1f} / {alone_slack:.1f}")
            margin = flat_slack - alone_slack
            least = margins.get((row["instance"], row["group"]))
            margins[(row["instance"], row["group"])] = margin if least is None else min(least, margin)
            if -margin > LIMIT_PS:
                faults.append(f"{row['instance']} {' '.join(key)} {check}: {-margin:.1f} ps worse flat than alone")
        launch, capture = value(row.get("launch_clock_ps", "none")), value(row.get("capture_clock_ps", "none"))
        clocks = "none" if launch is None or capture is None else f"{launch:.1f} / {capture:.1f}, {capture - launch:+.1f}"
        print(f"{row['instance']} | {row['group']} | {row['mode']} | {row['corner']} | {cells[0]} | {cells[1]} | {clocks}")

    # Least margin of flat over alone per instance and port group
    print()
    print("instance | " + " | ".join(f"{group} margin" for group in PORT_GROUPS))
    for instance in instances:
        cells = [margins.get((instance, group)) for group in PORT_GROUPS]
        print(f"{instance} | " + " | ".join("none" if cell is None else f"{cell:+.1f}" for cell in cells))

    # Worst slack of every class
    print()
    print("instance | class | mode | corner | setup | hold | worst setup end | worst hold end")
    for mode, corner in cases:
        for instance, group in expected:
            row = found.get((instance, group, mode, corner))
            if row is None or group in PORT_GROUPS:
                continue
            slacks = ["none" if row[check] is None else f"{row[check]:.2f}" for check in ("setup", "hold")]
            print(f"{instance} | {group} | {mode} | {corner} | {slacks[0]} | {slacks[1]} | "
                  f"{row.get('setup_end', '')} | {row.get('hold_end', '')}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"flat: every slice port path within {LIMIT_PS:.0f} ps of the slice's own slack")
    print(f"flat: no negative slack in any class of {len(instances)} instances, in {len(cases)} cases of mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
