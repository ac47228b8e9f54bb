#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_ports.py  Copy of a netlist with output ports made wires
# -----------------------------------------------------------------------------

"""Usage: drop_ports.py MODULE PORT SOURCE COPY

Scan outputs exist in the RTL but are tied low there, so the equivalence
check compares neither. PORT becomes a wire of MODULE in COPY.
"""

import re
import sys


def drop_port(text, module, port):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if header is None:
        sys.exit(f"drop_ports: module {module} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {module} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    module, port, source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(drop_port(text, module, port))


if __name__ == "__main__":
    main()
