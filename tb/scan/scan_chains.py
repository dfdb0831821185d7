#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
MAX_CHAIN_LENGTH = 512

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:-1] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction) in declaration order
        self.ranges = {}         # vector name -> (msb, lsb)
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 10 if base == "d" else 8), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + b.lower() for b in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [token]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            self.skip_to(";")
            while self.peek() != "endmodule":
                keyword = self.take()
                if keyword in ("input", "output", "inout", "wire"):
                    declared = None
                    if self.peek() == "[":
                        declared = self.range()
                    while True:
                        name = self.take()
                        if declared is not None:
                            module.ranges[name] = declared
                        if keyword != "wire":
                            module.ports.append((name, keyword))
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    module.assigns.append((left, right))
                else:
                    name = self.take()
                    if name == "#":
                        raise SyntaxError(f"parameterised instance of {keyword} in {module.name}")
                    pins = {}
                    self.take("(")
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module) if self.peek() != ")" else []
                        self.take(")")
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.instances.append((keyword, name, pins))
            self.take("endmodule")
            modules[module.name] = module
        return modules


class Nets:
    """Union of bit names across assignments and hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            # Constants stay roots, so that a tied net is seen as tied.
            if rb.startswith("1'b"):
                ra, rb = rb, ra
            self.parent[rb] = ra


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def flatten(modules, top):
    nets = Nets()
    leaves = []                  # (master, path, {pin: [net roots later]})

    def scoped(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def walk(module, prefix):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                nets.join(scoped(prefix, a), scoped(prefix, b))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for port, _ in child.ports:
                    inner = port_bits(child, port)
                    outer = pins.get(port, [])
                    for a, b in zip(inner, outer):
                        nets.join(path + "/" + a, scoped(prefix, b))
                walk(child, path + "/")
            else:
                leaves.append((master, path, {pin: [scoped(prefix, b) for b in bits] for pin, bits in pins.items()}))

    walk(modules[top], "")
    return nets, leaves


def main():
    arguments = argparse.ArgumentParser(description="Trace each chain from scan_in[i] through SI and QN "
                                        "to scan_out[i], and write the table and DUT instance for the flush bench.")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--out", required=True, help="folder for chains.svh, dut.svh and chains.txt")
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    modules = {}
    for path in options.netlists:
        with open(path) as netlist:
            modules.update(Parser(tokenize(netlist.read())).modules())
    if options.top not in modules:
        sys.exit(f"FAIL no module {options.top} in the netlists")
    top = modules[options.top]
    nets, leaves = flatten(modules, options.top)

    # LOADS OF EACH NET
    loads = {}
    scan_flops = {}
    for master, path, pins in leaves:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(nets.find(bit), []).append((master, path, pin))
        if SCAN_FLOP.match(master):
            scan_flops[path] = {pin: nets.find(bits[0]) for pin, bits in pins.items() if bits}

    def indexed(name):
        bits = port_bits(top, name)
        return {int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0: bit for bit in bits}

    scan_in = indexed("scan_in")
    scan_out = {nets.find(bit): index for index, bit in indexed("scan_out").items()}
    width = len(scan_in)
    if sorted(scan_in) != list(range(width)) or sorted(scan_out.values()) != list(range(width)):
        sys.exit("FAIL scan_in and scan_out must both run from 0 to the same width")
    repeaters = {path: pins for master, path, pins in leaves if REPEATER.match(master)}
    inverting = {path for master, path, _ in leaves if REPEATER.match(master) and "INV" in master}

    # Every SI and scan_out bit that a net reaches through repeaters, with the inversions on the way.
    def reach(net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, parity, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_out:
                found.append(("scan_out", scan_out[current], parity))
            for master, path, pin in loads.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, parity))
                elif path in repeaters and pin == "A":
                    output = repeaters[path].get("Y")
                    if output and depth < 64:
                        stack.append((nets.find(output[0]), parity ^ (path in inverting), depth + 1))
        return found

    # TRACE
    errors = 0
    chains = []
    on_chain = {}
    for index in range(width):
        flops = []
        parity = 0
        net = nets.find(scan_in[index])
        problem = None
        while True:
            if net.startswith("1'b"):
                problem = f"the chain runs into a constant ({net})"
                break
            targets = reach(net)
            flop_targets = [t for t in targets if t[0] == "flop"]
            out_targets = [t for t in targets if t[0] == "scan_out"]
            if len(flop_targets) > 1:
                names = ", ".join(t[1] for t in flop_targets[:3])
                problem = f"after {len(flops)} flops the chain feeds SI of {len(flop_targets)} flops ({names})"
                break
            if flop_targets:
                _, path, inversions = flop_targets[0]
                if path in on_chain:
                    problem = f"after {len(flops)} flops the chain reaches {path} again (a loop)"
                    break
                on_chain[path] = index
                flops.append(path)
                parity ^= inversions ^ 1
                net = scan_flops[path].get("QN")
                if net is None:
                    problem = f"{path} has no QN net"
                    break
                continue
            ends = [t for t in out_targets if t[1] == index]
            if ends:
                parity ^= ends[0][2]
            elif out_targets:
                problem = f"after {len(flops)} flops the chain ends on scan_out[{out_targets[0][1]}]"
            else:
                problem = f"after {len(flops)} flops the chain reaches no SI and no scan_out ({net})"
            break
        if problem is None and len(flops) > MAX_CHAIN_LENGTH:
            problem = f"the chain holds {len(flops)} flops, over {MAX_CHAIN_LENGTH}"
        if problem:
            print(f"FAIL chain {index}: {problem}")
            errors += 1
            chains.append((index, -1, 0, flops))
        else:
            chains.append((index, len(flops), parity, flops))

    # Spare flops stay off the chains until a metal change uses them: with nothing on QN they are no orphans.
    spares = {path for path, pins in scan_flops.items()
              if re.search(r"(^|[./])spare_\d+_\w+$", path) and not loads.get(pins.get("QN"))}
    if spares:
        print(f"scan_chains: {len(spares)} unused spare scan flops left off the chains")
    orphans = sorted(set(scan_flops) - set(on_chain) - spares)
    if orphans:
        print(f"FAIL {len(orphans)} scan flops are on no chain, for example {orphans[0]}")
        errors += 1
    print(f"scan_chains: {len(scan_flops)} scan flops, {width} chains traced in {options.top}")

    # OUTPUTS
    with open(f"{options.out}/chains.txt", "w") as listing:
        for index, length, parity, flops in chains:
            listing.write(f"chain {index} length {length} parity {parity}\n")
            for path in flops:
                listing.write(f"  {path}\n")

    # A chain that could not be traced is shifted for the longest length allowed, to measure it.
    longest = max(length for _, length, _, _ in chains)
    if errors:
        longest = max(longest, MAX_CHAIN_LENGTH)
    with open(f"{options.out}/chains.svh", "w") as table:
        table.write(f"localparam int CHAINS = {width};\n")
        table.write(f"localparam int LONGEST = {longest};\n")
        # Functions rather than array parameters, which Icarus does not take.
        table.write("function automatic int traced_length(input int chain);\n  case (chain)\n")
        for index, length, _, _ in chains:
            table.write(f"    {index}: return {length};\n")
        table.write("    default: return -1;\n  endcase\nendfunction\n")
        table.write("function automatic bit traced_parity(input int chain);\n  case (chain)\n")
        for index, _, parity, _ in chains:
            table.write(f"    {index}: return 1'b{parity};\n")
        table.write("    default: return 1'b0;\n  endcase\nendfunction\n")

    connections = []
    for name, direction in top.ports:
        if direction == "output":
            binding = "scan_out_bits" if name == "scan_out" else ""
        elif name == "scan_in":
            binding = "scan_in_bits"
        elif name.startswith("clk"):
            binding = "clock"
        elif name in ("test_mode", "scan_en") or re.match(r"^rst\w*_n$", name):
            binding = "1'b1"
        else:
            binding = "'0"
        connections.append(f"    .{name} ({binding})")
    with open(f"{options.out}/dut.svh", "w") as instance:
        instance.write(f"  {options.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
