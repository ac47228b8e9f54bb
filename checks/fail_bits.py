#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fail_bits.py  Table of the fail-bit runs against the expected map
# -----------------------------------------------------------------------------

"""Usage: fail_bits.py TABLE RUN_DIR STAGES SECONDS

TABLE is the expected map, one row a fail bit: bit, SRAM instance, and the
word, data bit and value of the stuck bit that its run arms. RUN_DIR holds a
folder a bench (rtl, top, partition) with one log a fail bit, named bitN.log.
The result table goes to RUN_DIR/fail_bits.txt. Any run that is missing,
failed or cannot be read fails the check.
"""

import re
import sys
from pathlib import Path

ALL_SRAMS = 28

# Benches, their column heads and the rows that they run. The partition's
# netlist holds only the payload SRAMs, so its bench runs their rows alone.
BENCHES = [
    ("rtl", "RTL", lambda instance: True),
    ("top", "top netlist", lambda instance: True),
    ("partition", "partition netlist", lambda instance: instance.startswith("u_cluster")),
]

ARMED = re.compile(r"^(\S+): bit (\d+) of word (\d+) stuck at (\d+)\s*$")
RESULT = re.compile(r"^bist_fault: \S+, fail bits (\S+), expected \S+, done seen (-?\d+) cycles")
EXIT = re.compile(r"^exit (\d+)\s*$")


def read_table(path):
    rows = []
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:1] + fields[2:]):
            problems.append(f"line {number} is not 'bit instance word data value': {line.strip()}")
            continue
        rows.append({"bit": int(fields[0]), "instance": fields[1], "word": int(fields[2]),
                     "data": int(fields[3]), "value": int(fields[4])})
    bits = sorted(row["bit"] for row in rows)
    if bits != list(range(ALL_SRAMS)):
        problems.append(f"bits {bits} are not 0 to {ALL_SRAMS - 1} once each")
    instances = [row["instance"] for row in rows]
    if len(set(instances)) != len(instances):
        problems.append("an instance is listed twice")
    return sorted(rows, key=lambda row: row["bit"]), problems


def judge(log, row):
    """Short result and, on a miss, its reason."""
    if not log.is_file():
        return "FAIL", "no log"
    lines = log.read_text(errors="replace").splitlines()

    exits = [int(match.group(1)) for match in map(EXIT.match, lines) if match]
    armed = [match for match in map(ARMED.match, lines) if match]
    results = [match for match in map(RESULT.match, lines) if match]
    bench_pass = "BENCH PASS" in lines
    bench_fail = next((line for line in lines if line.startswith("BENCH FAIL")), None)

    reasons = []
    if len(exits) != 1:
        reasons.append("no exit status")
    elif exits[0] != 0:
        reasons.append(f"exit {exits[0]}")
    if bench_fail or not bench_pass:
        reasons.append(bench_fail or "no BENCH PASS line")

    path = f"winslow_iq_tb.dut.{row['instance']}"
    if len(armed) != 1:
        reasons.append(f"{len(armed)} SRAM models armed")
    else:
        seen = armed[0].group(1).replace("\\", "")
        placed = tuple(int(armed[0].group(index)) for index in (2, 3, 4))
        if seen != path:
            reasons.append(f"fault armed in {seen}")
        if placed != (row["data"], row["word"], row["value"]):
            reasons.append(f"fault placed at bit {placed[0]} word {placed[1]} value {placed[2]}")

    observed = None
    if len(results) != 1:
        reasons.append(f"{len(results)} result lines")
    elif not re.fullmatch(r"[0-9a-fA-F]{7}", results[0].group(1)):
        reasons.append(f"fail bits '{results[0].group(1)}' unparsed")
    else:
        observed = int(results[0].group(1), 16)
        expected = 1 << row["bit"]
        if observed != expected:
            reasons.append(f"fail bits {observed:07x}, expected {expected:07x}")

    if reasons:
        shown = f"{observed:07x}" if observed is not None else "none"
        return f"FAIL {shown}", "; ".join(reasons)
    return "pass", None


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    table, run_dir, stages, seconds = sys.argv[1], Path(sys.argv[2]), sys.argv[3], sys.argv[4]

    rows, problems = read_table(table)
    for problem in problems:
        print(f"FAIL  fail_bit/table  {table}: {problem}")

    passed = failed = 0
    lines = []
    report = []
    for row in rows:
        cells = []
        misses = []
        for bench, head, runs_row in BENCHES:
            if not runs_row(row["instance"]):
                cells.append("not run")
                continue
            result, reason = judge(run_dir / bench / f"bit{row['bit']}.log", row)
            cells.append(result)
            if reason:
                failed += 1
                misses.append(f"{head}: {reason}")
            else:
                passed += 1
        lines.append((row["instance"], str(row["bit"]), *cells))
        if misses:
            report.append(f"FAIL  fail_bit/{row['bit']}  {row['instance']}: " + "; ".join(misses))
        else:
            report.append(f"PASS  fail_bit/{row['bit']}  {row['instance']}")

    heads = ("SRAM instance", "bit", *(head for _, head, _ in BENCHES))
    widths = [max(len(line[column]) for line in lines + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    body = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    body += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    body.append(rule)

    summary = f"fail_bits: {passed} passed, {failed + len(problems)} failed"
    text = [
        "MBIST fail bits, one SRAM stuck at one bit a run",
        f"expected map {table}, netlists {stages}",
        "The partition netlist runs put the partition's netlist in all four copies under the top's RTL.",
        "",
        *body,
        "",
        *report,
        "",
        f"wall time {seconds} s",
        summary,
    ]
    (run_dir / "fail_bits.txt").write_text("\n".join(text) + "\n")
    print("\n".join(body + report + [summary]))
    sys.exit(1 if failed or problems or not rows else 0)


if __name__ == "__main__":
    main()
