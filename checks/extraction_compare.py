#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# extraction_compare.py  Flow's worst paths against sign-off's, per mode
# -----------------------------------------------------------------------------

import json
import re
import sys
from pathlib import Path

USAGE = "usage: extraction_compare.py TABLE 'MODES' LEVEL FLOW_REPORTS SIGNOFF_REPORT [LEVEL FLOW_REPORTS SIGNOFF_REPORT ...]"

# flow corner and sign-off corner
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = ("setup", "hold")

# Sign-off reports asynchronous and output checks as items of their own,
# while the flow's summary takes the worst of every path group.
SIGNOFF_KINDS = {
    "setup": ("setup", "recovery", "output_setup"),
    "hold":  ("hold", "removal", "output_hold"),
}

FLOW_HEAD = ["mode", "corner", "check", "slack_ps", "path"]
FLOW_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(\S+) -> (\S+)$")
SIGNOFF_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns \([^)]*\), (\S+) to (\S+)$")


class Unread(Exception):
    pass


# ---------------------------------------------------------------- flow summaries

def read_flow(reports, mode):
    path = Path(reports) / f"mode_{mode}.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != FLOW_HEAD:
        raise Unread(f"{path}: no head line '{' '.join(FLOW_HEAD)}'")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = FLOW_LINE.match(line)
        if not match or match.group(1) != mode:
            raise Unread(f"{path}:{number}: cannot read '{line.strip()}'")
        _, corner, check, slack, _, endpoint = match.groups()
        key = (corner, check)
        if key in found:
            raise Unread(f"{path}:{number}: a second line for {corner} {check}")
        found[key] = (float(slack), endpoint)
    return found


# ---------------------------------------------------------------- sign-off report

def read_signoff(report):
    path = Path(report)
    try:
        data = json.loads(path.read_text())
        items = data["checks"]["slack"]["items"]
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unread(f"{path}: not JSON ({error.msg}, line {error.lineno})")
    except (KeyError, TypeError):
        raise Unread(f"{path}: no slack check with items")
    if not isinstance(items, list):
        raise Unread(f"{path}: the slack check's items are no list")
    found = {}
    for item in items:
        name = item.get("name") if isinstance(item, dict) else None
        if not isinstance(name, str):
            raise Unread(f"{path}: a slack item without a name")
        found[name] = item.get("text")
    return found


def signoff_worst(items, report, mode, corner, check):
    main = f"{check}/{mode}/{corner}"
    if main not in items:
        raise Unread(f"{report}: no item {main}")
    worst = None
    for kind in SIGNOFF_KINDS[check]:
        name = f"{kind}/{mode}/{corner}"
        if name not in items:
            continue
        text = items[name]
        match = SIGNOFF_TEXT.match(text) if isinstance(text, str) else None
        if not match:
            raise Unread(f"{report}: cannot read item {name}: '{text}'")
        slack = 1e3 * float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, match.group(3))
    return worst


# ---------------------------------------------------------------- table

def main():
    if len(sys.argv) < 6 or (len(sys.argv) - 3) % 3:
        sys.exit(USAGE)
    table = Path(sys.argv[1])
    modes = sys.argv[2].split()
    levels = [sys.argv[at:at + 3] for at in range(3, len(sys.argv), 3)]
    if not modes:
        sys.exit(USAGE)

    rows = []
    failures = []
    for level, reports, report in levels:
        try:
            items = read_signoff(report)
        except Unread as error:
            failures.append((f"extraction/{level}", str(error)))
            continue
        for mode in modes:
            try:
                flow = read_flow(reports, mode)
            except Unread as error:
                failures.append((f"extraction/{level}/{mode}", str(error)))
                continue
            for flow_corner, signoff_corner in CORNERS:
                for check in CHECKS:
                    item = f"extraction/{level}/{mode}/{signoff_corner}/{check}"
                    if (flow_corner, check) not in flow:
                        failures.append((item, f"{reports}/mode_{mode}.txt: no line for {flow_corner} {check}"))
                        continue
                    try:
                        theirs = signoff_worst(items, report, mode, signoff_corner, check)
                    except Unread as error:
                        failures.append((item, str(error)))
                        continue
                    ours = flow[(flow_corner, check)]
                    rows.append((level, mode, f"{flow_corner}/{signoff_corner}", check,
                                 ours[0], theirs[0], ours[0] - theirs[0], ours[1], theirs[1]))

    head = ("level", "mode", "corner", "check", "flow_ps", "signoff_ps", "difference_ps",
            "flow_endpoint", "signoff_endpoint")
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w") as out:
        out.write("\t".join(head) + "\n")
        for row in rows:
            out.write("\t".join([*row[:4], *(f"{value:.1f}" for value in row[4:7]), *row[7:]]) + "\n")

    shape = "{:11s} {:8s} {:8s} {:6s} {:>9s} {:>10s} {:>9s}  {}  |  {}"
    print(shape.format(*head[:4], "flow ps", "sign-off", "diff ps", "flow endpoint", "sign-off endpoint"))
    for row in rows:
        print(shape.format(*row[:4], *(f"{value:.1f}" for value in row[4:7]), *row[7:]))
    print()
    for item, reason in failures:
        print(f"FAIL  {item}  {reason}")
    if not failures:
        print(f"PASS  extraction/compare  {len(rows)} rows, table in {table}")
    print(f"extraction_compare: {len(rows)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
