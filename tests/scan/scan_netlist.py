#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py  --  Scan element taps and chain trace from a netlist
# ============================================================================
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ELEMENT_OUTPUT = (("SDF", "SI", "QN"), ("DLL", "D", "Q"), ("DHL", "D", "Q"))


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
# Reads the flat structural Verilog that OpenROAD writes: port and wire
# declarations, cell instances with named pins, and plain assigns.
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        # A list of bit names, most significant first; None for a constant bit
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        name = unescape(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(unescape(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(unescape(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bits = self.range() if self.peek() == "[" else None
                while True:
                    name = unescape(self.take())
                    if token != "wire":
                        module.directions[name] = token
                    if bits:
                        module.ranges[name] = bits
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(token, unescape(self.take()))
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = unescape(self.take())
                    self.take("(")
                    instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
def pin_bits(instance, pin, modules):
    bits = instance.pins.get(pin, [])
    master = modules.get(instance.master)
    if master is None or pin not in master.ranges:
        return {pin: bits[0] if bits else None}
    msb, lsb = master.ranges[pin]
    step = -1 if msb >= lsb else 1
    return {f"{pin}[{i}]": bit for i, bit in zip(range(msb, lsb + step, step), bits)}


class Connectivity:
    def __init__(self, module, modules):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.assigns:
            if left is not None and right is not None:
                alias[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.driver = {}
        for instance in module.instances:
            master = modules.get(instance.master)
            for pin in instance.pins:
                for bit_pin, net in pin_bits(instance, pin, modules).items():
                    if net is None:
                        continue
                    net = find(net)
                    if master is not None:
                        output = master.directions.get(pin) == "output"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        self.driver[net] = (instance, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, bit_pin))
        self.port_of = {}
        for port, direction in module.directions.items():
            if direction != "output":
                continue
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                for i in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.port_of.setdefault(find(f"{port}[{i}]"), []).append(f"{port}[{i}]")
            else:
                self.port_of.setdefault(find(port), []).append(port)


def element_kind(master):
    for prefix, data_pin, output_pin in ELEMENT_OUTPUT:
        if master.startswith(prefix):
            return data_pin, output_pin
    return None


def description_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def sv_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
def elements(module, modules, path, key):
    for instance in module.instances:
        if instance.master in modules:
            yield from elements(modules[instance.master], modules,
                                path + [sv_name(instance.name)], key + [instance.name])
            continue
        kind = element_kind(instance.master)
        if kind:
            yield ("/".join(key + [instance.name]), "flop" if kind[0] == "SI" else "lockup",
                   ".".join(path + [sv_name(instance.name), kind[1]]))


def write_taps(modules, top, out_dir, held):
    module = modules[top]
    taps = list(elements(module, modules, ["dut"], []))
    if not taps:
        raise NetlistError(f"{top} has no scan elements")
    scan_outputs = module.ranges["scan_out"]
    scan_inputs = module.ranges["scan_in"]

    with open(f"{out_dir}/scan_netlist_params.svh", "w") as out:
        out.write(f"// generated by tests/scan/scan_netlist.py from the {top} netlist (do not edit)\n")
        out.write(f"localparam int ELEMENTS     = {len(taps)};\n")
        out.write(f"localparam int SCAN_INPUTS  = {abs(scan_inputs[0] - scan_inputs[1]) + 1};\n")
        out.write(f"localparam int SCAN_OUTPUTS = {abs(scan_outputs[0] - scan_outputs[1]) + 1};\n")

    with open(f"{out_dir}/scan_netlist.svh", "w") as out:
        out.write(f"// generated by tests/scan/scan_netlist.py from the {top} netlist (do not edit)\n")
        out.write(f"{top} dut (\n")
        connections = []
        for port in module.ports:
            direction = module.directions[port]
            if direction == "output":
                source = "scan_out" if port == "scan_out" else ""
            elif port in held:
                source = held[port]
            else:
                source = "'0"
            connections.append(f"  .{port:<16}({source})")
        out.write(",\n".join(connections) + "\n);\n\n")
        for index, (_, _, reference) in enumerate(taps):
            out.write(f"assign element_value[{index}] = {reference};\n")

    with open(f"{out_dir}/elements.txt", "w") as out:
        for name, kind, _ in taps:
            out.write(f"{name} {kind}\n")
    return len(taps)


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# From a net, buffers, hold buffers and inverters are followed to the scan
# elements and output ports that it reaches. Pins of hardened blocks are left
# out, since their chains have a description of their own.
def reach(net, connectivity, modules):
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in connectivity.port_of.get(net, []):
            found.append(("port", port))
        for instance, pin in connectivity.loads.get(net, []):
            if instance.master in modules:
                continue
            kind = element_kind(instance.master)
            if kind and pin == kind[0]:
                found.append(("element", instance))
            elif re.match(r"(BUF|INV|HB)", instance.master):
                nets.append(connectivity.find(instance.pins["Y"][0]))
    return found


def source_port(net, connectivity, module):
    # Back through buffers and inverters to the input port that drives a net
    while net in connectivity.driver:
        instance, _ = connectivity.driver[net]
        if not re.match(r"(BUF|INV|HB)", instance.master):
            return None
        net = connectivity.find(instance.pins["A"][0])
    for port, direction in module.directions.items():
        if direction != "input":
            continue
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            for i in range(min(msb, lsb), max(msb, lsb) + 1):
                if connectivity.find(f"{port}[{i}]") == net:
                    return f"{port}[{i}]"
        elif connectivity.find(port) == net:
            return port
    return None


def block_chains(module, modules, connectivity):
    # Chains of hardened blocks, from their scan pins to the top's ports
    rows = []
    for instance in module.instances:
        if instance.master not in modules or "scan_in" not in instance.pins:
            continue
        inputs = pin_bits(instance, "scan_in", modules)
        outputs = pin_bits(instance, "scan_out", modules)
        for chain in range(len(inputs)):
            net_in = inputs.get(f"scan_in[{chain}]")
            net_out = outputs.get(f"scan_out[{chain}]")
            source = source_port(connectivity.find(net_in), connectivity, module) if net_in else None
            ports = [name for kind, name in reach(connectivity.find(net_out), connectivity, modules)
                     if kind == "port"] if net_out else []
            if source is None or len(ports) != 1:
                raise NetlistError(f"{instance.name} chain {chain}: scan_in from {source}, "
                                   f"scan_out to {ports or 'no port'}")
            rows.append((instance.name, chain, source, ports[0]))
    return rows


def clock_branch(net, connectivity):
    while net in connectivity.driver:
        instance, _ = connectivity.driver[net]
        if not instance.master.startswith("BUF"):
            break
        net = connectivity.find(instance.pins["A"][0])
    return net


def trace(modules, top, netlists, inputs, output_base, description):
    module = modules[top]
    connectivity = Connectivity(module, modules)
    lines = []
    sizes = []
    for chain in inputs:
        net = connectivity.find(f"scan_in[{chain}]")
        target = f"scan_out[{output_base + chain}]"
        position = 0
        flops = 0
        while True:
            found = reach(net, connectivity, modules)
            elements_found = [item for item in found if item[0] == "element"]
            if position and ("port", target) in found:
                if elements_found:
                    raise NetlistError(f"chain {chain} forks at {target} after {position} elements")
                break
            if len(elements_found) != 1:
                raise NetlistError(f"chain {chain}: {len(elements_found)} scan elements "
                                   f"after {position} elements")
            instance = elements_found[0][1]
            data_pin, output_pin = element_kind(instance.master)
            kind = "flop" if data_pin == "SI" else "lockup"
            flops += kind == "flop"
            position += 1
            clock = clock_branch(connectivity.find(instance.pins["CLK"][0]), connectivity)
            lines.append(f"{chain} {position:4d} {kind:<6} {description_name(instance.name)} "
                         f"{description_name(clock)}")
            net = connectivity.find(instance.pins[output_pin][0])
            if position > 100000:
                raise NetlistError(f"chain {chain} does not end")
        sizes.append((chain, position, flops))
    blocks = block_chains(module, modules, connectivity)

    with open(description, "w") as out:
        out.write(f"# scan_chains.txt written by tests/scan/scan_netlist.py from {' and '.join(netlists)}\n")
        out.write("# Every SDFHx1 inverts (SI to QN) and every DLLx1 passes its data through.\n")
        out.write("#\n# Chains of this level: chain, scan input, scan output, flip-flops, lockup latches, length\n")
        for chain, length, flops in sizes:
            out.write(f"#   {chain:3d}  {f'scan_in[{chain}]':<12} {f'scan_out[{output_base + chain}]':<13}"
                      f" {flops:5d} {length - flops:4d} {length:5d}\n")
        if blocks:
            out.write("#\n# Chains of hardened blocks, listed in their own descriptions: instance, chain,"
                      " scan input, scan output\n")
            for name, chain, source, port in blocks:
                out.write(f"#   {name:<14} {chain:3d}  {source:<12} {port}\n")
        out.write("#\n# Columns: chain, position, kind, instance, clock net before the tree\n")
        out.write("\n".join(lines) + "\n")
    return sizes, blocks


# ----------------------------------------------------------------------------
# Swapped copy
# ----------------------------------------------------------------------------
# Two neighbouring flip-flops of one chain change places, so that a shift
# run against the copy must fail.
def swap(description, copy, chain):
    with open(description) as handle:
        lines = handle.read().splitlines()
    rows = [(i, line.split()) for i, line in enumerate(lines) if line and not line.startswith("#")]
    flops = [(i, fields) for i, fields in rows if fields[0] == str(chain) and fields[2] == "flop"]
    middle = len(flops) // 2
    for (first, a), (second, b) in zip(flops[middle:], flops[middle + 1:]):
        if int(b[1]) == int(a[1]) + 1:
            a[3], b[3] = b[3], a[3]
            lines[first] = f"{a[0]} {int(a[1]):4d} {a[2]:<6} {' '.join(a[3:])}"
            lines[second] = f"{b[0]} {int(b[1]):4d} {b[2]:<6} {' '.join(b[3:])}"
            with open(copy, "w") as out:
                out.write("\n".join(lines) + "\n")
            return b[3], a[3]
    raise NetlistError(f"chain {chain} has no two neighbouring flip-flops")


# ----------------------------------------------------------------------------
# Faulty netlist copy
# ----------------------------------------------------------------------------
# The SI of a flip-flop in the middle of a chain is moved to the output of
# the flip-flop two places before it, which drops one flip-flop from the chain.
def reconnect(netlist, description, copy, chain):
    with open(description) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    rows = [fields for fields in rows if fields[0] == str(chain)]
    with open(netlist) as handle:
        text = handle.read()

    def instance_text(name):
        match = re.search(r"(?<![\w$\\])" + re.escape(sv_name(name.replace("\\", ""))) + r"\s*\(", text)
        if match is None:
            raise NetlistError(f"{name} is not in {netlist}")
        return match.start(), text.index(";", match.start())

    for first in range(len(rows) // 2, len(rows) - 2):
        if all(fields[2] == "flop" for fields in rows[first:first + 3]):
            start, end = instance_text(rows[first][3])
            output = re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1)
            start, end = instance_text(rows[first + 2][3])
            cell = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({output})", text[start:end])
            with open(copy, "w") as out:
                out.write(text[:start] + cell + text[end:])
            return rows[first + 2][3], rows[first][3]
    raise NetlistError(f"chain {chain} has no three neighbouring flip-flops")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan element taps and chain trace from a netlist")
    parser.add_argument("action", choices=["taps", "trace", "swap", "reconnect"])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--out-dir", help="taps: folder for the generated bench files")
    parser.add_argument("--hold", action="append", default=[],
                        help="taps: PORT=SIGNAL driven by the testbench")
    parser.add_argument("--chains", type=int, help="trace: chains fed by scan_in[0..N-1]")
    parser.add_argument("--output-base", type=int, default=0, help="trace: scan_out bit of chain 0")
    parser.add_argument("--description", help="trace: chain description to write; swap, reconnect: to read")
    parser.add_argument("--copy", help="swap, reconnect: faulty description or netlist to write")
    parser.add_argument("--chain", type=int, default=0, help="swap, reconnect: chain to break")
    args = parser.parse_args()

    try:
        if args.action == "swap":
            first, second = swap(args.description, args.copy, args.chain)
            print(f"scan_netlist: {args.copy} has {first} and {second} of chain {args.chain} swapped")
            return 0
        if args.action == "reconnect":
            flop, source = reconnect(args.netlist[0], args.description, args.copy, args.chain)
            print(f"scan_netlist: {args.copy} has the SI of {flop} on the output of {source}")
            return 0
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is not in {args.netlist}")
        if args.action == "taps":
            held = dict(item.split("=", 1) for item in args.hold)
            count = write_taps(modules, args.top, args.out_dir, held)
            print(f"scan_netlist: {count} scan elements in {args.top}")
        else:
            sizes, blocks = trace(modules, args.top, args.netlist, range(args.chains), args.output_base,
                                  args.description)
            for chain, length, flops in sizes:
                print(f"scan_netlist: chain {chain}: {flops} flops, {length - flops} lockups")
            if blocks:
                print(f"scan_netlist: {len(blocks)} chains of hardened blocks reach the ports")
    except (NetlistError, KeyError, ValueError, IndexError) as error:
        print(f"scan_netlist: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
