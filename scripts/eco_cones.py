#!/usr/bin/env python3
"""Cut the next-state cones of a change's registers out of a netlist mapped to the spare cells.

Usage: eco_cones.py NETLIST LIBERTY[,LIBERTY...] REGISTERS OUT.tcl

REGISTERS lists 'new NAME' and 'changed NAME' lines, NAME as the RTL's register, 'port NAME' for
an output port that the change drives anew, 'keep NET PORT' for a net of the patched design that
carries the function which drives the output PORT in the release, and 'next NET REGISTER' for a
net that carries the next state of a register of the release: the cone stops there and reads
the release's own net, in front of that port's buffer or on that register's D pin. The cone of each register and port
runs back from its D pin or the port through logic to register outputs, ports, macro outputs,
constants and kept nets. OUT.tcl holds the registers, the ports, the gates and the leaves for the
ECO stage.
"""
import re
import sys

BUFFERS = re.compile(r"^sg13g2_buf_\d+$")


def read_directions(liberty):
    """Output pins of every cell in a Liberty file."""
    outputs = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if found and cell and pin and found.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Instances, input ports and assignments of the one module in a netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = set()
    for kind, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = net_name(name)
            if kind != "input":
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    aliases = {}
    for target, source in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        aliases[net_name(target)] = net_name(source)
    instances = {}
    pattern = re.compile(r"(?<=;)\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^{},\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net_name(net)
        instances[net_name(name)] = (cell, connections)
    return instances, inputs, aliases


def main():
    netlist, liberty, registers_file, out = sys.argv[1:5]
    outputs = {}
    for path in liberty.split(","):
        outputs.update(read_directions(path))
    instances, inputs, aliases = read_netlist(netlist)

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) or pin.split("[")[0] in outputs.get(cell, ()):
                drivers[net] = (name, pin)

    def resolve(net):
        seen = set()
        while net in aliases and net not in drivers and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def flop(name):
        cell = instances[name][0]
        return "Q" in outputs.get(cell, ()) and "D" in instances[name][1]

    outputs_of_design = set()
    for name in re.findall(r"\boutput\s*(?:\[\d+:\d+\])?\s*([^;]+);", open(netlist).read()):
        outputs_of_design.update(net_name(item) for item in name.split(","))
    wanted = []
    ports = []
    kept = {}
    with open(registers_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "port":
                if fields[1] not in outputs_of_design:
                    sys.exit(f"{fields[1]}: not an output port of {netlist}")
                ports.append(fields[1])
                continue
            if len(fields) == 3 and fields[0] == "keep":
                kept[fields[1]] = ("base_port", fields[2])
                continue
            if len(fields) == 3 and fields[0] == "next":
                kept[fields[1]] = ("base_next", fields[2])
                continue
            if len(fields) != 2 or fields[0] not in ("new", "changed"):
                if fields:
                    sys.exit(f"{registers_file}: cannot read '{line.strip()}'")
                continue
            matches = [name for name in instances if name.split("$")[0] == fields[1] and flop(name)]
            if len(matches) != 1:
                sys.exit(f"{fields[1]}: {len(matches)} registers of that name in {netlist}")
            wanted.append((fields[0], matches[0]))
    new_registers = {name for kind, name in wanted if kind == "new"}

    gates = {}
    leaves = {}

    def leaf_of(net):
        """Kind and source of a cone input, or None where the cone goes on."""
        if net in kept:
            return kept[net]
        if net in ("1'b0", "1'h0", "0"):
            return ("constant", "0")
        if net in ("1'b1", "1'h1", "1"):
            return ("constant", "1")
        if net in inputs:
            return ("port", net)
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = drivers[net]
        cell = instances[name][0]
        if flop(name):
            return ("register", name)
        if cell.startswith("sg13g2_tielo"):
            return ("constant", "0")
        if cell.startswith("sg13g2_tiehi"):
            return ("constant", "1")
        if not cell.startswith("sg13g2_"):
            return ("macro", f"{name}/{pin}")
        return None

    def walk(net):
        net = resolve(net)
        leaf = leaf_of(net)
        if leaf:
            leaves[net] = leaf
            return net
        name, pin = drivers[net]
        cell, pins = instances[name]
        if BUFFERS.match(cell):
            return walk(pins["A"])
        if name not in gates:
            gates[name] = None
            inputs_of = {}
            for other_pin, other_net in pins.items():
                if other_pin not in outputs.get(cell, ()):
                    inputs_of[other_pin] = walk(other_net)
            gates[name] = (cell, inputs_of, pin, net)
        return net

    def root(net):
        """The net at the root of a buffer tree."""
        net = resolve(net)
        for _ in range(32):
            name, pin = drivers.get(net, (None, None))
            if name is None or not BUFFERS.match(instances[name][0]):
                return net
            net = resolve(instances[name][1]["A"])
        sys.exit(f"net {net} is too deep in buffers")

    def source(net, what):
        """Port or register at the root of a clock, through buffers."""
        net = root(net)
        if net in inputs:
            return ("port", net)
        name, pin = drivers.get(net, (None, None))
        if name is not None and flop(name):
            return ("register", name)
        sys.exit(f"{what} of the change is not a port or a register through buffers")

    # A reset is found in the layout by a register of the release that shares it, since logic
    # such as a test bypass may stand between the reset's port and its tree.
    changed_names = {name for kind, name in wanted}
    reset_users = {}
    for name, (cell, pins) in instances.items():
        if "RESET_B" in pins and name not in changed_names and flop(name):
            reset_users.setdefault(root(pins["RESET_B"]), name)

    def reset_of(net):
        net = root(net)
        if net in ("1'b1", "1'h1", "1") or (net in drivers and instances[drivers[net][0]][0].startswith("sg13g2_tiehi")):
            return ("constant", "1")
        if net not in reset_users:
            sys.exit(f"reset net {net} of the change has no register of the release on it")
        return ("like", reset_users[net])

    registers = []
    for kind, name in wanted:
        cell, pins = instances[name]
        data = walk(pins["D"])
        clock = source(pins["CLK"], "clock") if kind == "new" else ("port", "")
        reset = reset_of(pins["RESET_B"]) if "RESET_B" in pins else ("constant", "1")
        registers.append((kind, name, data, clock, reset))

    # An output port's cone starts at the net that drives the port, through buffers
    port_ends = []
    for port in ports:
        port_ends.append((port, walk(port)))
    for net in kept:
        if net not in leaves:
            sys.exit(f"kept net {net} is in no cone of the change")

    def quote(text):
        return "{" + text + "}"

    with open(out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {netlist} and {registers_file}\n")
        handle.write("set eco_registers {\n")
        for kind, name, data, clock, reset in registers:
            handle.write(f"  {{{kind} {quote(name)} {quote(data)} {quote(clock[1])} {{{reset[0]} {quote(reset[1])}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_ports {\n")
        for port, data in port_ends:
            handle.write(f"  {{{quote(port)} {quote(data)}}}\n")
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for name, (cell, inputs_of, pin, net) in sorted(gates.items()):
            pins = " ".join(f"{input_pin} {quote(input_net)}" for input_pin, input_net in sorted(inputs_of.items()))
            handle.write(f"  {{{quote(name)} {cell} {pin} {quote(net)} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net, (kind, what) in sorted(leaves.items()):
            if kind == "register" and what in new_registers:
                kind = "new_register"
            handle.write(f"  {{{quote(net)} {kind} {quote(what)}}}\n")
        handle.write("}\n")
    print(f"{len(registers)} registers, {len(port_ends)} ports, {len(gates)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
