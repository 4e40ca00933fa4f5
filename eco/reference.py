#!/usr/bin/env python3
# ===========================================================================
# reference.py : closed netlist with the patched cones taken in
# ===========================================================================
"""reference.py CLOSED.v PATCHED.v COMPARE.txt LIBS.txt OUT.v

Writes the closed synthesis netlist with the fan-in cone of every register
and clock gate or SRAM enable that the compare list names replaced by the
patched synthesis netlist's cone. Registers added by the change are taken
from the patched netlist. Gates that drive nothing afterwards are removed.

A cone ends at register outputs, primary inputs, SRAM outputs and clock
gate outputs. Such a net of the patched netlist is joined to the closed
netlist's net of the same register, port, SRAM pin or gate. Registers keep
the closed netlist's names and cells.
"""

import gzip
import re
import sys

# Wrapper ports that the compare list names, and the cell pin behind each
WRAPPER_PINS = {
    "en":    ("u_icg", "ENA"),
    "wr_en": ("u_macro", "wen_in"),
}

INVERTER = "INVx1_ASAP7_75t_L"


def fail(message):
    sys.exit(f"reference.py: ERROR: {message}")


# ---------------------------------------------------------------------------
# Liberty pin directions
# ---------------------------------------------------------------------------
def read_directions(libs_file):
    directions = {}
    with open(libs_file) as channel:
        libs = [line.strip() for line in channel if line.strip()]
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        cell = pin = None
        with opener(lib, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = {}
        self.instances = {}
        self.read(path)

    def read(self, path):
        with open(path) as channel:
            text = channel.read()
        body = text[text.index("module "):]
        header_end = body.index(");") + 2
        self.header = [body[:header_end]]
        lines = body[header_end:].split("\n")
        current = None
        for line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("wire "):
                continue
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", stripped)
            if match and current is None:
                self.header.append("  " + stripped)
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if stripped == "endmodule":
                break
            match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\($", stripped)
            if match:
                name = match.group(2)
                current = {"cell": match.group(1), "name": name.lstrip("\\"), "pins": {}}
                continue
            match = re.match(r"\.(\w+)\((.*)\),?$", stripped)
            if match and current is not None:
                current["pins"][match.group(1)] = split_bits(match.group(2))
                continue
            if stripped == ");" and current is not None:
                self.instances[current["name"]] = current
                current = None
                continue
            fail(f"{path}: cannot read line: {stripped[:80]}")

    def index(self, directions):
        self.directions = directions
        self.drivers = {}
        for instance in self.instances.values():
            pins = directions.get(instance["cell"])
            if pins is None:
                fail(f"{self.path}: no Liberty cell {instance['cell']} for {instance['name']}")
            for pin, bits in instance["pins"].items():
                if pins.get(pin) == "output":
                    for position, net in enumerate(bits):
                        self.drivers[net] = (instance["name"], pin, position)

    def kind(self, instance):
        cell = instance["cell"]
        if cell.startswith("ICG"):
            return "gate"
        if "DFF" in cell or "DHL" in cell or "DLL" in cell:
            return "register"
        if not cell.endswith(("_L", "_R", "_SL")):
            return "macro"
        return "logic"

    def registers(self):
        found = {}
        for name, instance in self.instances.items():
            if self.kind(instance) == "register":
                found[register_name(name)] = name
        return found


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression.strip("{} ").split(",")]
    return [expression]


def register_name(instance_name):
    return instance_name.split("$", 1)[0]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


# ---------------------------------------------------------------------------
# Compare list
# ---------------------------------------------------------------------------
# Lane 0's cones stand for every lane, and the added registers are named in
# full.
def read_compare(path, lanes):
    targets = []
    section = None
    with open(path) as channel:
        for line in channel:
            if not line.startswith(" "):
                section = line.strip()
                continue
            name = line.strip()
            if not name:
                continue
            if section.startswith("registers added"):
                targets.append(("added", name))
            elif section.startswith("behind"):
                for lane in lanes:
                    targets.append(("cone", f"g_lane[{lane}].{name}"))
    if not targets:
        fail(f"{path}: names no register or enable")
    return targets


# ---------------------------------------------------------------------------
# Cone copy
# ---------------------------------------------------------------------------
class Reference:
    def __init__(self, closed, patched):
        self.closed = closed
        self.patched = patched
        self.closed_registers = closed.registers()
        self.patched_registers = patched.registers()
        self.added = {}
        self.copied = {}
        self.net_map = {}
        self.new_nets = 0
        self.inverters = 0

    def new_net(self):
        self.new_nets += 1
        return f"eco_net_{self.new_nets}"

    # A boundary net of the patched netlist and its net in the closed one
    def boundary(self, net, driver):
        if driver is None:
            if net in self.patched.ports and self.patched.ports[net] == "input":
                if net not in self.closed.ports:
                    fail(f"input {net} is not a port of the closed netlist")
                return net
            fail(f"net {net} of the patched netlist has no driver")
        instance_name, pin, position = driver
        instance = self.patched.instances[instance_name]
        kind = self.patched.kind(instance)
        if kind == "register":
            register = register_name(instance_name)
            if register in self.added:
                return self.added[register]["pins"][pin][position]
            closed_name = self.closed_registers.get(register)
            if closed_name is None:
                fail(f"register {register} of the patched cone is not in the closed netlist")
            return self.register_output(closed_name, pin)
        closed_instance = self.closed.instances.get(instance_name)
        if closed_instance is None or closed_instance["cell"] != instance["cell"]:
            fail(f"{kind} {instance_name} ({instance['cell']}) is not in the closed netlist")
        bits = closed_instance["pins"].get(pin)
        if bits is None or position >= len(bits):
            fail(f"{kind} {instance_name} has no pin {pin}[{position}] in the closed netlist")
        return bits[position]

    # The closed register's output of the polarity that the patched pin gives.
    # Where the closed cell has only the other output, an inverter stands in.
    def register_output(self, closed_name, pin):
        instance = self.closed.instances[closed_name]
        pins = instance["pins"]
        if pin in pins:
            return pins[pin][0]
        other = {"Q": "QN", "QN": "Q"}.get(pin)
        if other not in pins:
            fail(f"register {closed_name} has neither {pin} nor its complement")
        output = self.new_net()
        self.inverters += 1
        name = f"eco_inv_{self.inverters}"
        self.copied[name] = {"cell": INVERTER, "name": name, "pins": {"A": [pins[other][0]], "Y": [output]}}
        return output

    # Net of the reference that carries a patched net's function
    def mapped(self, net):
        if net in self.net_map:
            return self.net_map[net]
        driver = self.patched.drivers.get(net)
        if driver is not None and self.patched.kind(self.patched.instances[driver[0]]) == "logic":
            stack = [net]
            while stack:
                top = stack[-1]
                if top in self.net_map:
                    stack.pop()
                    continue
                instance_name = self.patched.drivers[top][0]
                instance = self.patched.instances[instance_name]
                pending = []
                for pin, bits in instance["pins"].items():
                    if self.patched.directions[instance["cell"]].get(pin) == "output":
                        continue
                    for bit in bits:
                        if bit in self.net_map:
                            continue
                        bit_driver = self.patched.drivers.get(bit)
                        if bit_driver is not None and self.patched.kind(self.patched.instances[bit_driver[0]]) == "logic":
                            pending.append(bit)
                        else:
                            self.net_map[bit] = self.boundary(bit, bit_driver)
                if pending:
                    stack.extend(pending)
                    continue
                self.copy_logic(instance)
                stack.pop()
            return self.net_map[net]
        self.net_map[net] = self.boundary(net, driver)
        return self.net_map[net]

    def copy_logic(self, instance):
        name = "eco_" + instance["name"].strip("_")
        pins = {}
        for pin, bits in instance["pins"].items():
            if self.patched.directions[instance["cell"]].get(pin) == "output":
                outputs = []
                for bit in bits:
                    if bit not in self.net_map:
                        self.net_map[bit] = self.new_net()
                    outputs.append(self.net_map[bit])
                pins[pin] = outputs
            else:
                pins[pin] = [self.net_map[bit] for bit in bits]
        self.copied[name] = {"cell": instance["cell"], "name": name, "pins": pins}

    # Input pins of a patched instance, connected to their mapped nets
    def input_pins(self, instance):
        directions = self.patched.directions[instance["cell"]]
        return {pin: [self.mapped(bit) for bit in bits]
                for pin, bits in instance["pins"].items() if directions.get(pin) != "output"}

    def take(self, targets):
        endpoints = []

        # Registers added by the change, whole
        for kind, name in targets:
            if kind != "added":
                continue
            patched_name = self.patched_registers.get(name)
            if patched_name is None:
                fail(f"added register {name} is not in the patched netlist")
            if name in self.closed_registers:
                fail(f"added register {name} is already in the closed netlist")
            instance = self.patched.instances[patched_name]
            outputs = {pin: [self.new_net() for _ in bits] for pin, bits in instance["pins"].items()
                       if self.patched.directions[instance["cell"]].get(pin) == "output"}
            self.added[name] = {"cell": instance["cell"], "name": patched_name, "pins": outputs}
        for register, instance in self.added.items():
            instance["pins"].update(self.input_pins(self.patched.instances[instance["name"]]))
            endpoints.append(register)

        # Registers and enables behind the changed nets
        for kind, name in targets:
            if kind != "cone":
                continue
            bits = [register for register in self.patched_registers
                    if register == name or re.fullmatch(re.escape(name) + r"\[\d+\]", register)]
            if bits:
                for register in bits:
                    if register in self.added:
                        continue
                    closed_name = self.closed_registers.get(register)
                    if closed_name is None:
                        fail(f"register {register} is not in the closed netlist")
                    self.rewire(self.closed.instances[closed_name],
                                self.input_pins(self.patched.instances[self.patched_registers[register]]),
                                skip={"CLK"})
                    endpoints.append(register)
                continue
            wrapper, _, port = name.rpartition(".")
            if port not in WRAPPER_PINS:
                fail(f"{name} is neither a register of the patched netlist nor a known enable")
            cell_name, pin = WRAPPER_PINS[port]
            instance_name = f"{wrapper}.{cell_name}"
            patched_instance = self.patched.instances.get(instance_name)
            closed_instance = self.closed.instances.get(instance_name)
            if patched_instance is None or closed_instance is None:
                fail(f"{instance_name} of {name} is not in both netlists")
            closed_instance["pins"][pin] = [self.mapped(bit) for bit in patched_instance["pins"][pin]]
            endpoints.append(name)
        return endpoints

    # Data pins of a closed register take the patched cone; the clock stays
    def rewire(self, instance, pins, skip):
        for pin, bits in pins.items():
            if pin in skip:
                continue
            if pin not in instance["pins"]:
                fail(f"register {instance['name']} has no pin {pin} in the closed netlist")
            instance["pins"][pin] = bits


# ---------------------------------------------------------------------------
# Sweep and write
# ---------------------------------------------------------------------------
def sweep(netlist, instances):
    removed = 0
    while True:
        loads = {net for net, direction in netlist.ports.items() if direction == "output"}
        for instance in instances.values():
            pins = netlist.directions[instance["cell"]]
            for pin, bits in instance["pins"].items():
                if pins.get(pin) != "output":
                    loads.update(bits)
        dead = [name for name, instance in instances.items()
                if netlist.kind(instance) == "logic"
                and not any(bit in loads for pin, bits in instance["pins"].items()
                            if netlist.directions[instance["cell"]].get(pin) == "output" for bit in bits)]
        if not dead:
            return removed
        for name in dead:
            del instances[name]
        removed += len(dead)


def write(path, netlist, instances):
    nets = set()
    for instance in instances.values():
        for bits in instance["pins"].values():
            nets.update(bits)
    wires = sorted(net for net in nets if "[" not in net and net not in netlist.ports)
    with open(path, "w") as channel:
        channel.write("\n".join(netlist.header) + "\n")
        for wire in wires:
            channel.write(f"  wire {wire};\n")
        for instance in instances.values():
            channel.write(f"  {instance['cell']} {escaped(instance['name'])} (\n")
            connections = []
            for pin, bits in instance["pins"].items():
                if len(bits) == 1:
                    connections.append(f"    .{pin}({bits[0]})")
                else:
                    connections.append(f"    .{pin}({{ {', '.join(bits)} }})")
            channel.write(",\n".join(connections) + "\n  );\n")
        channel.write("endmodule\n")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    closed_path, patched_path, compare_path, libs_path, out_path = sys.argv[1:]

    directions = read_directions(libs_path)
    closed = Netlist(closed_path)
    patched = Netlist(patched_path)
    closed.index(directions)
    patched.index(directions)
    lanes = sorted({int(lane) for lane in re.findall(r"g_lane\[(\d+)\]\.u_rx\.", " ".join(closed.instances))})

    reference = Reference(closed, patched)
    endpoints = reference.take(read_compare(compare_path, lanes))

    instances = dict(closed.instances)
    for register, instance in reference.added.items():
        instances[instance["name"]] = instance
    instances.update(reference.copied)
    removed = sweep(closed, instances)

    write(out_path, closed, instances)
    print(f"reference: {len(endpoints)} registers and enables from the patched netlist, "
          f"{len(reference.added)} registers added, {len(reference.copied)} gates copied, "
          f"{reference.inverters} inverters at register outputs, {removed} closed gates removed, "
          f"{len(instances)} cells")


if __name__ == "__main__":
    main()
