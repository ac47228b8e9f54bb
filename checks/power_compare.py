#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_compare.py  Sign-off's instance power by the breakdown's groups
# -----------------------------------------------------------------------------

"""Usage: power_compare.py LEVEL_DIR SIGNOFF_LEVEL_DIR [PARTITION_SIGNOFF_DIR]

LEVEL_DIR holds the breakdown of one level (instances.tsv). SIGNOFF_LEVEL_DIR
is sign-off's output folder of the same level, whose power/instances.tsv is
summed here by the breakdown's group and unit of each instance, and whose
report.json gives the level's power_mw. At the top, sign-off's table gives
the partitions no power, so each copy counts the power_mw of the partition's
report in PARTITION_SIGNOFF_DIR. The table goes to LEVEL_DIR/compare.tsv. A
missing file or a line that cannot be read fails.
"""

import json
import sys
from pathlib import Path

POWERS = ("internal_w", "switching_w", "leakage_w", "total_w")
PARTITION = "wiq_cluster"


def read_tsv(path, key, columns):
    lines = Path(path).read_text().splitlines()
    head = lines[0].split("\t")
    missing = [column for column in (key, *columns) if column not in head]
    if missing:
        raise ValueError(f"{path}: no column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(head):
            raise ValueError(f"{path}:{number}: {len(fields)} fields, the head has {len(head)}")
        row = dict(zip(head, fields))
        rows[row[key]] = row
    return rows


def figure(report, name):
    value = json.loads(Path(report).read_text())["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise ValueError(f"{report}: no figure {name}")
    return value


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    level_dir, signoff_dir = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        ours = read_tsv(level_dir / "instances.tsv", "instance", ("cell", "group", "unit", *POWERS))
        theirs = read_tsv(signoff_dir / "power" / "instances.tsv", "instance", ("cell", *POWERS))
        level_mw = figure(signoff_dir / "report.json", "power_mw")
        partition = None
        if len(sys.argv) == 4:
            report = Path(sys.argv[3]) / "report.json"
            partition = [figure(report, name) / 1e3 for name in
                         ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
        values = {name: [float(row[power]) for power in POWERS] for name, row in theirs.items()}
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  power/compare  {error}")
        sys.exit(1)

    sums = {}
    unmatched = [0, 0.0]
    for name, row in theirs.items():
        power = values[name]
        if name not in ours:
            unmatched[0] += 1
            unmatched[1] += power[3]
            continue
        if row["cell"] == PARTITION:
            if partition is None:
                print(f"FAIL  power/compare  {name} is a partition, and no partition report was given")
                sys.exit(1)
            power = partition
        mine = [float(ours[name][column]) for column in POWERS]
        group, unit = ours[name]["group"], ours[name]["unit"]
        keys = [("group", group), ("unit", unit), ("unit and group", f"{unit} / {group}"), ("level", "total")]
        if group != "macros":
            keys.append(("group", "standard cells"))
        for key in keys:
            entry = sums.setdefault(key, [0, [0.0] * 4, [0.0] * 4])
            entry[0] += 1
            entry[1] = [a + b for a, b in zip(entry[1], mine)]
            entry[2] = [a + b for a, b in zip(entry[2], power)]
    missing = [name for name in ours if name not in theirs]

    head = ["table", "key", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
            "signoff_internal_mw", "signoff_switching_mw", "signoff_leakage_mw", "signoff_total_mw", "difference_pct"]
    lines = ["\t".join(head)]
    shown = []
    for (table, key), (count, mine, signoff) in sorted(sums.items()):
        difference = 100.0 * (mine[3] - signoff[3]) / signoff[3] if signoff[3] else float("nan")
        lines.append("\t".join([table, key, str(count), *(f"{1e3 * v:.4f}" for v in mine),
                                *(f"{1e3 * v:.4f}" for v in signoff), f"{difference:.1f}"]))
        if table != "unit and group":
            shown.append(f"{table:8s} {key:26s} {count:6d} {1e3 * mine[3]:10.4f} {1e3 * signoff[3]:10.4f} "
                         f"{difference:7.1f}%")
    (level_dir / "compare.tsv").write_text("\n".join(lines) + "\n")

    total = sums[("level", "total")][2][3]
    print(f"{level_dir.name}: breakdown against sign-off's instance table ({signoff_dir}/power/instances.tsv)")
    print(f"{'table':8s} {'key':26s} {'cells':>6s} {'ours mW':>10s} {'sign-off':>10s} {'diff':>8s}")
    print("\n".join(shown))
    print(f"sign-off's power_mw {level_mw:.3f}, its table summed {1e3 * total:.3f} mW; "
          f"{unmatched[0]} of its instances ({1e3 * unmatched[1]:.4f} mW) and {len(missing)} of ours not in the other")
    if unmatched[1] > 0.0 or missing:
        print(f"FAIL  power/compare  instances differ: {', '.join(missing[:3])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
