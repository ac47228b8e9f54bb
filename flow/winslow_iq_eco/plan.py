# -----------------------------------------------------------------------------
# plan.py  Netlist edit of the release 1.1 TAP ECO
# -----------------------------------------------------------------------------
"""Writes the edit that gives the routed top the patched TAP's logic.

The registers whose next state the patch changes lose their fan-in logic, and
gates of the patched TAP, synthesized alone, drive them instead. Gates and nets
of the old logic that then drive nothing are removed. Every other cell stays.
Usage: plan.py TOP_NETLIST TAP_NETLIST OUT_TCL REGISTER...
"""

import glob
import os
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


# ---------------------------------------------------------------- edit


def main():
    top_path, tap_path, out_path = sys.argv[1:4]
    changed = sys.argv[4:]
    platform = os.environ["PLATFORM_DIR"]
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += os.environ.get("MACRO_LEFS", "").split()
    directions = pin_directions(lefs)
    top = Netlist(top_path, directions)
    tap = Netlist(tap_path, directions)

    # the registers by name, and where the TAP's inputs come from in the top
    tap_registers = {name for name, (master, _) in tap.instances.items() if is_register(master)}
    for name in tap_registers:
        if INSTANCE + "." + name not in top.instances and not name.startswith("tdo_enable"):
            sys.exit("plan: register %s of the patched TAP is not in the top" % name)
    top_net_of_input = input_sources(top, directions)

    registers = []
    for pattern in changed:
        matches = [name for name in tap_registers if name.split("$")[0] == pattern]
        if len(matches) != 1:
            sys.exit("plan: register %s matches %d registers of the patched TAP" % (pattern, len(matches)))
        registers.append(matches[0])

    # the old fan-in that then drives nothing
    removed = set()
    cut = {(INSTANCE + "." + name, "D") for name in registers}
    frontier = [top.instances[INSTANCE + "." + name][1]["D"] for name in registers]
    while frontier:
        net = frontier.pop()
        if net not in top.driver:
            continue
        cell, _ = top.driver[net]
        master, connections = top.instances[cell]
        if cell in removed or is_register(master) or is_block(master):
            continue
        if any(load not in cut and load[0] not in removed for load in top.loads[net]):
            continue
        if net in top.ports:
            continue
        removed.add(cell)
        for pin, cell_net in connections.items():
            if directions[master][pin] != "OUTPUT":
                frontier.append(cell_net)

    # the patched fan-in of each changed register
    new_cells = {}
    leaves = {}
    stack = [tap.instances[name][1]["D"] for name in registers]
    for name in registers:
        top_master = top.instances[INSTANCE + "." + name][0]
        if top_master != tap.instances[name][0]:
            sys.exit("plan: register %s is %s in the top and %s in the patch" % (name, top_master, tap.instances[name][0]))
    while stack:
        net = stack.pop()
        if net in leaves or net in new_cells.values():
            continue
        if tap.ports.get(net) == "input":
            leaves[net] = top_net_of_input(net, removed)
            continue
        cell, pin = tap.driver[net]
        master, connections = tap.instances[cell]
        if is_register(master):
            top_register = INSTANCE + "." + cell
            leaves[net] = ("net", top.instances[top_register][1][pin])
            continue
        if cell in new_cells:
            continue
        new_cells[cell] = net
        for cell_pin, cell_net in connections.items():
            if directions[master][cell_pin] != "OUTPUT":
                stack.append(cell_net)

    write_plan(out_path, tap, top, registers, new_cells, leaves, removed, directions)


# Inputs of the TAP as nets of the top: ports through their buffers, the fail
# bits of the queue controller from its registers' inverted outputs, those of
# the partitions from their pins, and done from the synchronizer's input. A
# port's own buffer and the buffers after it keep the delay that hold needed,
# so the new logic reads the net of that chain that the old logic read, or
# else its last.
def input_sources(top, directions):
    def buffered(port, removed):
        chain = [port]
        while True:
            loads = top.loads[chain[-1]]
            read = [cell for cell, _ in loads if cell in removed]
            if read:
                return chain[-1]
            buffers = [cell for cell, _ in loads if top.instances[cell][0].startswith("BUF")]
            if len(buffers) != 1 or (chain[-1] == port and len(loads) != 1):
                return chain[-1] if chain[-1] != port else sys.exit("plan: port %s has no buffer of its own" % port)
            chain.append(top.instances[buffers[0]][1]["Y"])

    def source(port, removed):
        if port in ("tms", "tdi"):
            return ("net", buffered(port, removed))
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


def write_plan(out_path, tap, top, registers, new_cells, leaves, removed, directions):
    def net_name(net):
        if net in leaves:
            kind, name = leaves[net]
            return name if kind == "net" else PREFIX + "inverted_" + re.sub(r"\W", "_", name)
        return PREFIX + "net" + re.sub(r"\W", "_", net)

    def cell_name(cell):
        return PREFIX + re.sub(r"\W", "_", cell).strip("_")

    lines = ["# Generated by flow/winslow_iq_eco/plan.py from the top's and the patched TAP's netlists", ""]
    lines.append("set eco_registers {%s}" % " ".join("{%s.%s}" % (INSTANCE, r) for r in sorted(registers)))
    lines.append("set eco_removed {")
    for cell in sorted(removed):
        lines.append("  {%s}" % cell)
    lines.append("}")
    lines.append("set eco_cells {")
    inverters = sorted({name for kind, name in leaves.values() if kind == "inverted"})
    for name in inverters:
        lines.append("  {%s INVx1_ASAP7_75t_R {A {%s} Y {%s}}}" % (
            PREFIX + "inverted_" + re.sub(r"\W", "_", name), name, PREFIX + "inverted_" + re.sub(r"\W", "_", name)))
    for cell in sorted(new_cells):
        master, connections = tap.instances[cell]
        pins = " ".join("%s {%s}" % (pin, net_name(net)) for pin, net in sorted(connections.items()))
        lines.append("  {%s %s {%s}}" % (cell_name(cell), master, pins))
    lines.append("}")
    lines.append("set eco_inputs {")
    for register in sorted(registers):
        lines.append("  {%s.%s D {%s}}" % (INSTANCE, register, net_name(tap.instances[register][1]["D"])))
    lines.append("}")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print("plan: %d registers, %d cells removed, %d cells added" % (
        len(registers), len(removed), len(new_cells) + len(inverters)))


if __name__ == "__main__":
    main()
