# -----------------------------------------------------------------------------
# plan.py  Netlist edit of the release 1.1 TAP ECO
# -----------------------------------------------------------------------------
"""Writes the edit that gives the routed top the patched TAP's logic.

Random simulation of the old TAP logic and of the patched TAP, synthesized
alone, over the same register outputs and inputs finds the registers whose
next state the patch changes. Where the old logic has a net that is high
exactly where a register's old and new next state differ, an XOR gate on
the register's input corrects it. Otherwise the register loses its fan-in
logic, and the patched TAP's gates drive it instead, each register with its
own copy. Where a net of those gates computes what a net of the old logic
already computes, the old net serves, the copy nearest the register. Gates
of the old logic that then drive nothing are removed. Every other cell stays.
The equivalence proof of the result stands behind the simulation.
Usage: plan.py TOP_NETLIST TOP_DEF TAP_NETLIST OUT_TCL REGISTER...
"""

import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

INSTANCE = "u_tap"
PREFIX = INSTANCE + ".eco_"

# ---------------------------------------------------------------- cell views


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG"))


def is_block(master):
    return master.startswith(("fakeregfile", "wiq_cluster"))


# ---------------------------------------------------------------- netlists


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", open(path).read(), flags=re.S)
    instances = {}
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if match:
            for name in match.group(5).split(","):
                name = unescape(name.strip())
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, index)] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if statement.startswith("assign"):
            sys.exit("plan: an assign statement is not handled: " + statement[:80])
        if statement.startswith(("module", "wire", "endmodule")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit("plan: unparsed statement: " + statement[:80])
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            net = pin.group(2).strip()
            connections[pin.group(1)] = net if net.startswith("{") else unescape(net)
        instances[name] = (master, connections)
    return instances, ports


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net.startswith("{"):
                    continue
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit("plan: no direction for %s/%s" % (master, pin))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output_net(self, name, directions):
        master, connections = self.instances[name]
        outputs = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
        return outputs[0] if outputs else None


# ---------------------------------------------------------------- cell functions


def cell_functions(liberty_files):
    """Output pin functions of every cell, by cell name."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def evaluate(expression, values):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "values[%r]" % match.group(1), text)
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    return eval(text, {"values": values, "MASK": MASK}) & MASK


class Signatures:
    """Values of nets over WIDTH random cycles, from the registers' outputs,
    the ports and the partitions' pins, which are drawn at random."""

    def __init__(self, netlist, directions, functions, leaves, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.values = dict(leaves)
        self.random = random.Random(seed)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            cell, pin = driver
            master, connections = self.netlist.instances[cell]
            if is_register(master) or is_block(master):
                self.values[current] = self.random.getrandbits(WIDTH)
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit("plan: no function for %s/%s" % (master, pin))
            self.values[current] = evaluate(function, {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


# ---------------------------------------------------------------- placement of the start


def placements(def_path):
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+\S+[^;]*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


# ---------------------------------------------------------------- edit


def fan_in(netlist, directions, nets):
    """Logic cells in the fan-in of the nets, up to registers, blocks and ports."""
    cells = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        cell = driver[0]
        master, connections = netlist.instances[cell]
        if cell in cells or is_register(master) or is_block(master):
            continue
        cells.add(cell)
        stack.extend(n for p, n in connections.items() if directions[master][p] != "OUTPUT")
    return cells


def main():
    top_path, def_path, tap_path, out_path = sys.argv[1:5]
    changed = sys.argv[5:]
    platform = os.environ["PLATFORM_DIR"]
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += os.environ.get("MACRO_LEFS", "").split()
    directions = pin_directions(lefs)
    functions = cell_functions(os.environ["LIBERTY"].split())
    top = Netlist(top_path, directions)
    tap = Netlist(tap_path, directions)
    places = placements(def_path)

    tap_registers = {name for name, (master, _) in tap.instances.items() if is_register(master)}
    for name in tap_registers:
        if INSTANCE + "." + name not in top.instances and not name.startswith("tdo_enable"):
            sys.exit("plan: register %s of the patched TAP is not in the top" % name)
    registers = []
    for pattern in changed:
        matches = [name for name in tap_registers if name.split("$")[0] == pattern]
        if len(matches) != 1:
            sys.exit("plan: register %s matches %d registers of the patched TAP" % (pattern, len(matches)))
        registers.append(matches[0])
        top_master = top.instances[INSTANCE + "." + matches[0]][0]
        if top_master != tap.instances[matches[0]][0]:
            sys.exit("plan: register %s is %s in the top and %s in the patch" %
                     (matches[0], top_master, tap.instances[matches[0]][0]))

    # the old TAP logic: the fan-in of every TAP register's data input
    top_registers = [name for name, (master, _) in top.instances.items()
                     if name.startswith(INSTANCE + ".") and is_register(master)]
    old_cells = fan_in(top, directions, [top.instances[name][1]["D"] for name in top_registers])

    # both designs over the same random values of the TAP's sources
    top_values = Signatures(top, directions, functions, {}, 1)
    source_of = input_sources(top)
    tap_leaves = {}
    for name in tap_registers:
        if name.startswith("tdo_enable"):
            continue
        master, connections = tap.instances[name]
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT":
                tap_leaves[net] = top_values.of(top.instances[INSTANCE + "." + name][1][pin])
    for port, kind in tap.ports.items():
        if kind == "input" and port not in ("tck",):
            sign, net = source_of(port)
            value = top_values.of(net)
            tap_leaves[port] = value ^ MASK if sign == "inverted" else value
    tap_values = Signatures(tap, directions, functions, tap_leaves, 2)

    # The registers whose next state differs are found by the same values,
    # and must be those that the flow names.
    differ = []
    for name in sorted(tap_registers):
        if name.startswith("tdo_enable"):
            continue
        old_input = top.instances[INSTANCE + "." + name][1]["D"]
        if top_values.of(old_input) != tap_values.of(tap.instances[name][1]["D"]):
            differ.append(name)
    if sorted(differ) != sorted(registers):
        sys.exit("plan: the patch changes the next state of %s, not of the registers named" % " ".join(differ))

    # old nets by value: outputs of the old logic, and the sources it reads
    old_nets = defaultdict(list)
    for cell in old_cells:
        master, connections = top.instances[cell]
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT":
                old_nets[top_values.of(net)].append(net)
            elif net not in top.ports:
                old_nets[top_values.of(net)].append(net)
    for value in old_nets:
        old_nets[value] = sorted(set(old_nets[value]))

    def place_of_net(net):
        driver = top.driver.get(net)
        return places.get(driver[0]) if driver else None

    def nearest(candidates, register):
        x, y = places[register]

        def distance(candidate):
            point = place_of_net(candidate)
            return abs(point[0] - x) + abs(point[1] - y) if point else float("inf")
        return min(candidates, key=distance)

    # The patched fan-in of each changed register, down to nets that the old
    # logic already has. Each register gets its own copy of the gates that
    # the patched TAP shares between them, so that every new gate stands by
    # its register and reads the old copy of a net nearest to it.
    new_cells = {}
    connections_of = {}
    inputs = {}
    reused = set()
    rebuilt = []
    for index, register in enumerate(registers):
        top_register = INSTANCE + "." + register
        suffix = "_%d" % index

        # Where the old logic has a net that is high exactly where the old
        # and the new next state differ, one gate corrects the old input.
        old_input = top.instances[top_register][1]["D"]
        difference = top_values.of(old_input) ^ tap_values.of(tap.instances[register][1]["D"])
        for master, value in (("XOR2x1_ASAP7_75t_R", difference), ("XNOR2x1_ASAP7_75t_R", difference ^ MASK)):
            candidates = [n for n in old_nets.get(value, []) if n not in top.ports]
            if candidates:
                name = PREFIX + "correct" + suffix
                new_cells[name] = master
                inputs[name] = {"A": old_input, "B": nearest(candidates, top_register),
                                "Y": PREFIX + "next" + suffix}
                reused.add(inputs[name]["B"])
                reused.add(old_input)
                inputs[top_register] = {"D": inputs[name]["Y"]}
                break
        if top_register in inputs:
            continue
        rebuilt.append(register)
        mapped = {}
        stack = [tap.instances[register][1]["D"]]
        root = stack[0]
        while stack:
            net = stack.pop()
            if net in mapped:
                continue
            value = tap_values.of(net)
            candidates = [n for n in old_nets.get(value, []) if n not in top.ports]
            if candidates and net != root:
                mapped[net] = nearest(candidates, top_register)
                reused.add(mapped[net])
                continue
            if tap.ports.get(net) == "input" or net not in tap.driver:
                sys.exit("plan: no old net computes the patched TAP's input %s" % net)
            cell, pin = tap.driver[net]
            master, connections = tap.instances[cell]
            if is_register(master):
                sys.exit("plan: register output %s has no net in the top" % net)
            mapped[net] = PREFIX + "net" + re.sub(r"\W", "_", net).strip("_") + suffix
            name = PREFIX + re.sub(r"\W", "_", cell).strip("_") + suffix
            new_cells[name] = master
            connections_of[name] = connections
            for cell_pin, cell_net in connections.items():
                if directions[master][cell_pin] != "OUTPUT":
                    stack.append(cell_net)
        for name in [n for n in new_cells if n.endswith(suffix) and n not in inputs]:
            inputs[name] = {pin: mapped[net] for pin, net in connections_of[name].items()}
        inputs[top_register] = {"D": mapped[root]}

    # the old fan-in that then drives nothing
    used = reused
    removed = set()
    cut = {(INSTANCE + "." + name, "D") for name in rebuilt}
    frontier = [top.instances[INSTANCE + "." + name][1]["D"] for name in rebuilt]
    while frontier:
        net = frontier.pop()
        if net not in top.driver or net in used or net in top.ports:
            continue
        cell, _ = top.driver[net]
        master, connections = top.instances[cell]
        if cell in removed or is_register(master) or is_block(master):
            continue
        if any(load not in cut and load[0] not in removed for load in top.loads[net]):
            continue
        removed.add(cell)
        for pin, cell_net in connections.items():
            if directions[master][pin] != "OUTPUT":
                frontier.append(cell_net)

    write_plan(out_path, registers, new_cells, inputs, reused, removed)


# Inputs of the TAP as nets of the top: ports by name, the fail bits of the
# queue controller from its registers' outputs, inverted, those of the
# partitions from their pins, and done from the synchronizer's input
def input_sources(top):
    def source(port):
        if port in ("tms", "tdi", "trst_n"):
            return ("net", port)
        if port == "clk_done":
            return ("net", top.instances[INSTANCE + ".u_done_sync.first_stage$_DFF_P_"][1]["D"])
        match = re.match(r"clk_fail\[(\d+)\]$", port)
        if match:
            bit = int(match.group(1))
            if bit < 12:
                register = [n for n in top.instances if n.startswith("u_mbist.fail[%d]$" % bit)]
                return ("inverted", top.instances[register[0]][1]["QN"])
            cluster, column = divmod(bit - 12, 4)
            bus = top.instances["u_cluster%d" % cluster][1]["bist_fail"]
            nets = [unescape(n.strip()) for n in bus.strip("{}").split(",")]
            return ("net", nets[len(nets) - 1 - column])
        sys.exit("plan: no source for the TAP's input " + port)
    return source


def write_plan(out_path, registers, new_cells, inputs, reused, removed):
    lines = ["# Generated by flow/winslow_iq_eco/plan.py from the top's and the patched TAP's netlists", ""]
    lines.append("set eco_registers {%s}" % " ".join("{%s.%s}" % (INSTANCE, r) for r in sorted(registers)))
    lines.append("set eco_removed {")
    lines += ["  {%s}" % cell for cell in sorted(removed)]
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in sorted(new_cells):
        pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(inputs[cell].items()))
        lines.append("  {%s %s {%s}}" % (cell, new_cells[cell], pins))
    lines.append("}")
    lines.append("set eco_inputs {")
    for register in sorted(registers):
        lines.append("  {%s.%s D {%s}}" % (INSTANCE, register, inputs[INSTANCE + "." + register]["D"]))
    lines.append("}")
    lines.append("# old nets that the new gates read: %s" % " ".join(sorted(reused)))
    open(out_path, "w").write("\n".join(lines) + "\n")
    print("plan: %d registers, %d cells removed, %d cells added, %d old nets read" % (
        len(registers), len(removed), len(new_cells), len(reused)))


if __name__ == "__main__":
    main()
