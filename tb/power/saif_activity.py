#!/usr/bin/env python3
import argparse
import re
import sys

DIVIDER = "/"
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
HEADER_LINE = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|"
                         r"DURATION)\s*(.*)\)$")
# Names that OpenROAD's read_saif takes as one token: no divider, no escaped dollar or dot.
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
TIMESCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}

CLOCK_RATES = {"clk_core": 1.6e9, "clk_ahb": 4.0e8}
RATE_TOLERANCE = 0.001


class SaifError(Exception):
    pass


class Scope:
    def __init__(self, name):
        self.name = name
        self.children = {}
        self.nets = {}

    def child(self, name):
        if name not in self.children:
            self.children[name] = Scope(name)
        return self.children[name]

    def find(self, path):
        scope = self
        for name in path:
            scope = scope.children.get(name)
            if scope is None:
                return None
        return scope


# READING
# A SAIF file as Verilator and this script write it: one header item, scope, net or closing bracket a line.
# Every item comes back in file order, and any other line is an error.
def read_items(path):
    try:
        handle = open(path)
    except OSError as error:
        raise SaifError(f"{path}: {error.strerror}")
    depth = 0
    in_net = False
    started = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            where = f"{path} line {number}"
            if line == "(SAIFILE":
                started = True
                continue
            if not started:
                raise SaifError(f"{where}: no SAIFILE before '{line}'")
            match = HEADER_LINE.match(line)
            if match and depth == 0:
                yield ("header", match.group(1), match.group(2).strip(), where)
                continue
            if line.startswith("(INSTANCE "):
                name = line[len("(INSTANCE "):].strip()
                if not name or " " in name or in_net:
                    raise SaifError(f"{where}: cannot read '{line}'")
                depth += 1
                yield ("push", name, None, where)
                continue
            if line == "(NET":
                if in_net or depth == 0:
                    raise SaifError(f"{where}: NET outside an instance")
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif depth > 0:
                    depth -= 1
                    yield ("pop", None, None, where)
                else:
                    started = False
                    yield ("end", None, None, where)
                continue
            match = NET_LINE.match(line)
            if match and in_net:
                values = tuple(int(value) for value in match.groups()[1:])
                if values[2] or values[3] or values[4]:
                    raise SaifError(f"{where}: TZ, TX or TB is not 0 in a two-state run")
                yield ("net", match.group(1), (values[0], values[1], values[5]), where)
                continue
            raise SaifError(f"{where}: cannot read '{line}'")
    if started or depth:
        raise SaifError(f"{path}: ends inside an open scope")


def timescale_seconds(text):
    match = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us)", text)
    if not match:
        raise SaifError(f"TIMESCALE '{text}' is not read")
    return int(match.group(1)) * TIMESCALES[match.group(2)]


def split_name(name, where):
    parts = name.split(DIVIDER)
    for part in parts:
        if not SAIF_NAME.match(part):
            raise SaifError(f"{where}: name '{name}' has a part that read_saif cannot take")
    return parts


def read_tree(path):
    header = {}
    root = Scope("")
    stack = [root]
    ended = False
    for kind, name, value, where in read_items(path):
        if kind == "header":
            header[name] = value
        elif kind == "push":
            scope = stack[-1]
            for part in split_name(name, where):
                scope = scope.child(part)
            stack.append(scope)
        elif kind == "pop":
            stack.pop()
        elif kind == "net":
            *scopes, net = split_name(name, where)
            scope = stack[-1]
            for part in scopes:
                scope = scope.child(part)
            if net in scope.nets:
                raise SaifError(f"{where}: net {name} appears twice")
            scope.nets[net] = value
        elif kind == "end":
            ended = True
    if not ended:
        raise SaifError(f"{path}: no closing bracket of SAIFILE")
    for key in ("DURATION", "TIMESCALE"):
        if key not in header:
            raise SaifError(f"{path}: no {key}")
    if header.get("DIVIDER", DIVIDER) != DIVIDER:
        raise SaifError(f"{path}: DIVIDER is {header['DIVIDER']}, not {DIVIDER}")
    return header, root


# WRITING
def write_scope(handle, scope, indent):
    pad = " " * indent
    handle.write(f"{pad}(INSTANCE {scope.name}\n")
    if scope.nets:
        handle.write(f"{pad} (NET\n")
        for name, (low, high, toggles) in scope.nets.items():
            handle.write(f"{pad}  ({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
        handle.write(f"{pad} )\n")
    for child in scope.children.values():
        write_scope(handle, child, indent + 1)
    handle.write(f"{pad})\n")


def write_tree(path, root, timescale, duration, comment):
    with open(path, "w") as handle:
        handle.write(f"// {comment}\n")
        handle.write("(SAIFILE\n")
        handle.write('(SAIFVERSION "2.0")\n')
        handle.write('(DIRECTION "backward")\n')
        handle.write('(PROGRAM_NAME "Verilator")\n')
        handle.write(f"(DIVIDER {DIVIDER} )\n")
        handle.write(f"(TIMESCALE {timescale})\n")
        handle.write(f"(DURATION {duration})\n")
        for child in root.children.values():
            write_scope(handle, child, 1)
        handle.write(")\n")


# NETLISTS
# read_saif annotates pins, not nets, while the simulation traces the nets of each netlist. Every cell pin
# takes the activity of the net on it, which is exact in a zero-delay simulation. The reader takes the
# structural Verilog that OpenROAD writes: declarations, assignments and cell instances with named pins.
LEVELS = ("cpa_top", "cpa_bank", "cpa_expander")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01]+)|(\d+)|([()\[\]{},.;:#=]))")


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SaifError(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise SaifError(f"{path}: cannot read the netlist at '{text[position:position + 40].strip()}'")
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif name:
            yield ("name", name)
        elif constant:
            yield ("constant", constant.split("'")[1][1:])
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_netlist(path, module):
    stream = list(tokens(path))
    index = 0

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(stream):
            raise SaifError(f"{path}: ends inside module {module}")
        token = stream[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise SaifError(f"{path}: expected {value or kind}, found '{token[1]}'")
        index += 1
        return token

    def peek(value):
        return index < len(stream) and stream[index] == ("symbol", value)

    def skip_statement():
        while take()[1] != ";":
            pass

    def bits(vectors):
        # One connection as a list of SAIF net names or constants, most significant bit first.
        if peek("{"):
            take("symbol", "{")
            result = []
            while True:
                result += bits(vectors)
                if peek("}"):
                    take("symbol", "}")
                    return result
                take("symbol", ",")
        kind, value = take()
        if kind == "constant":
            return [("constant", bit) for bit in value]
        if kind != "name":
            raise SaifError(f"{path}: cannot read the connection '{value}'")
        if peek("["):
            take("symbol", "[")
            bit = take("number")[1]
            take("symbol", "]")
            return [("net", f"{value}\\[{bit}\\]")]
        if value in vectors:
            high, low = vectors[value]
            step = -1 if high >= low else 1
            return [("net", f"{value}\\[{bit}\\]") for bit in range(high, low + step, step)]
        return [("net", value)]

    while index < len(stream) and stream[index] != ("name", "module"):
        index += 1
    take("name", "module")
    if take("name")[1] != module:
        raise SaifError(f"{path}: the first module is not {module}")
    skip_statement()
    vectors = {}
    instances = []
    while True:
        kind, word = take()
        if word == "endmodule":
            return instances
        if word in ("input", "output", "inout", "wire"):
            declared = None
            if peek("["):
                take("symbol", "[")
                high = int(take("number")[1])
                take("symbol", ":")
                low = int(take("number")[1])
                take("symbol", "]")
                declared = (high, low)
            while True:
                name = take("name")[1]
                if declared:
                    vectors[name] = declared
                if take("symbol")[1] == ";":
                    break
            continue
        if word == "assign":
            skip_statement()
            continue
        if kind != "name":
            raise SaifError(f"{path}: cannot read '{word}' in module {module}")
        instance = take("name")[1]
        take("symbol", "(")
        pins = []
        while not peek(")"):
            take("symbol", ".")
            pin = take("name")[1]
            take("symbol", "(")
            connection = [] if peek(")") else bits(vectors)
            take("symbol", ")")
            if len(connection) == 1:
                pins.append((pin, connection[0]))
            else:
                width = len(connection)
                pins += [(f"{pin}\\[{width - 1 - k}\\]", bit) for k, bit in enumerate(connection)]
            if peek(","):
                take("symbol", ",")
        take("symbol", ")")
        take("symbol", ";")
        instances.append((word, instance, pins))


def level_paths(top):
    return {"cpa_top": [top], "cpa_bank": [top + [f"u_bank_{k}"] for k in range(4)],
            "cpa_expander": [top + ["u_expander"]]}


def cell_scopes(instances):
    return {tuple(instance.split(DIVIDER)) for cell, instance, _ in instances if cell not in LEVELS}


def add_pins(root, netlists, top, duration):
    paths = level_paths(top)
    for module, path in netlists.items():
        instances = read_netlist(path, module)
        for level_path in paths[module]:
            scope = root.find(level_path)
            if scope is None:
                raise SaifError(f"no scope {DIVIDER.join(level_path)} for the netlist {path}")
            pins = 0
            missing = []
            for cell, instance, connections in instances:
                if cell in LEVELS:
                    continue
                target = scope
                for part in split_name(instance, f"{path} instance {instance}"):
                    target = target.child(part)
                for pin, (kind, value) in connections:
                    if kind == "constant":
                        high = duration if value == "1" else 0
                        target.nets[pin] = (duration - high, high, 0)
                        pins += 1
                        continue
                    *names, net = value.split(DIVIDER)
                    holder = scope.find(names)
                    if holder is None or net not in holder.nets:
                        missing.append(f"{instance}/{pin} on {value}")
                        continue
                    target.nets[pin] = holder.nets[net]
                    pins += 1
            if missing:
                raise SaifError(f"{len(missing)} pins of {DIVIDER.join(level_path)} sit on nets that the "
                                f"simulation did not trace, for example {', '.join(missing[:3])}")
            print(f"window: {pins} cell pins of {DIVIDER.join(level_path)} take the activity of their nets")


# WINDOW
# Verilator counts from time 0 and treats every bit as 0 before its first dump. Two runs of one binary, one
# stopped at the window start and one at its end, give the window exactly as the difference of their counts.
def window(arguments):
    start_header, start_root = read_tree(arguments.start)
    end_header, end_root = read_tree(arguments.end)
    if start_header["TIMESCALE"] != end_header["TIMESCALE"]:
        raise SaifError("the two files have different TIMESCALE")
    scale = timescale_seconds(end_header["TIMESCALE"]) * 1e12
    start_time = int(start_header["DURATION"])
    end_time = int(end_header["DURATION"])
    if arguments.start_ps is not None and round(start_time * scale) != arguments.start_ps:
        raise SaifError(f"{arguments.start} ends at {round(start_time * scale)} ps, not at the window start "
                        f"{arguments.start_ps} ps")
    if arguments.end_ps is not None and round(end_time * scale) != arguments.end_ps:
        raise SaifError(f"{arguments.end} ends at {round(end_time * scale)} ps, not at the window end "
                        f"{arguments.end_ps} ps")
    duration = end_time - start_time
    if duration <= 0:
        raise SaifError(f"the window from {start_time} to {end_time} is empty")

    nets = 0

    def subtract(start_scope, end_scope, path):
        nonlocal nets
        if start_scope.nets.keys() != end_scope.nets.keys() or \
                start_scope.children.keys() != end_scope.children.keys():
            raise SaifError(f"scope {path or '(root)'} differs between the two runs")
        result = Scope(end_scope.name)
        for name, (_, end_high, end_toggles) in end_scope.nets.items():
            _, start_high, start_toggles = start_scope.nets[name]
            high = end_high - start_high
            toggles = end_toggles - start_toggles
            if high < 0 or high > duration or toggles < 0:
                raise SaifError(f"{path}/{name}: counts fall between the runs, which must share every event "
                                f"before the window start")
            result.nets[name] = (duration - high, high, toggles)
            nets += 1
        for name, child in end_scope.children.items():
            result.children[name] = subtract(start_scope.children[name], child, f"{path}/{name}")
        return result

    result = subtract(start_root, end_root, "")
    add_pins(result, dict(arguments.netlist), arguments.scope.split(DIVIDER), duration)
    comment = f"window from {start_time} to {end_time} ({end_header['TIMESCALE']}) of two Verilator runs, " \
              f"written by tb/power/saif_activity.py"
    write_tree(arguments.output, result, end_header["TIMESCALE"], duration, comment)
    print(f"window: {nets} nets over {duration} x {end_header['TIMESCALE']}, written to {arguments.output}")


# CHECK
# Nets are the traced signals of a level. The pins of its cells are counted apart.
def level_counts(scope, skip, cells):
    counts = {"nets": 0, "pins": 0}
    toggling = {"nets": [], "pins": []}
    stack = [(scope, ())]
    while stack:
        current, path = stack.pop()
        kind = "pins" if path in cells else "nets"
        for name, (_, _, toggles) in current.nets.items():
            counts[kind] += 1
            if toggles:
                toggling[kind].append(("/".join(path + (name,)), toggles))
        for name, child in current.children.items():
            if not path and name in skip:
                continue
            stack.append((child, path + (name,)))
    return counts, toggling


def check(arguments):
    header, root = read_tree(arguments.saif)
    seconds = int(header["DURATION"]) * timescale_seconds(header["TIMESCALE"])
    if seconds <= 0:
        raise SaifError("DURATION is 0")
    top = arguments.scope.split(DIVIDER)
    levels = [("cpa_top", top, ["clk_core", "clk_ahb"])]
    levels += [(f"cpa_bank {k}", top + [f"u_bank_{k}"], ["clk_core"]) for k in range(4)]
    levels += [("cpa_expander", top + ["u_expander"], ["clk_core"])]
    partitions = {f"u_bank_{k}" for k in range(4)} | {"u_expander"}
    failures = 0
    print(f"check: {arguments.saif}, window {seconds * 1e9:.3f} ns")

    # SCOPES AND CLOCKS
    for level, path, clocks in levels:
        scope = root.find(path)
        name = DIVIDER.join(path)
        if scope is None:
            print(f"FAIL {level}: no scope {name}")
            failures += 1
            continue
        print(f"PASS {level}: scope {name}")
        for clock in clocks:
            if clock not in scope.nets:
                print(f"FAIL {level}: no net {clock} in {name}")
                failures += 1
                continue
            rate = scope.nets[clock][2] / seconds
            expected = CLOCK_RATES[clock]
            verdict = "PASS" if abs(rate - expected) <= RATE_TOLERANCE * expected else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level}: {clock} toggles at {rate:.5g} a second, expected {expected:.5g} "
                  f"within {RATE_TOLERANCE:.1%}")

    # NETS THAT TOGGLE
    # The top's count leaves out the partitions below it.
    cells = {module: cell_scopes(read_netlist(path, module)) for module, path in arguments.netlist}
    listing = []
    print(f"{'level':14} {'nets':>9} {'toggling':>9} {'share':>7} {'cell pins':>10} {'toggling':>9}")
    for level, path, _ in levels:
        scope = root.find(path)
        if scope is None:
            continue
        module = level.split()[0]
        counts, toggling = level_counts(scope, partitions if module == "cpa_top" else set(), cells.get(module, set()))
        share = len(toggling["nets"]) / counts["nets"] if counts["nets"] else 0.0
        print(f"{level:14} {counts['nets']:9d} {len(toggling['nets']):9d} {share:7.2%} {counts['pins']:10d} "
              f"{len(toggling['pins']):9d}")
        for name, toggles in sorted(toggling["nets"], key=lambda item: (-item[1], item[0])):
            listing.append(f"{level.replace(' ', '_')} {name} {toggles} {toggles / seconds:.6g}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    return failures


def netlist_argument(text):
    module, _, path = text.partition("=")
    if module not in LEVELS or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not LEVEL=NETLIST with a level of {', '.join(LEVELS)}")
    return module, path


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window")
    window_parser.add_argument("start")
    window_parser.add_argument("end")
    window_parser.add_argument("-o", "--output", required=True)
    window_parser.add_argument("--start-ps", type=int)
    window_parser.add_argument("--end-ps", type=int)
    window_parser.add_argument("--scope", default="cpa_power_root/tb/dut")
    window_parser.add_argument("--netlist", type=netlist_argument, action="append", default=[])
    check_parser = commands.add_parser("check")
    check_parser.add_argument("saif")
    check_parser.add_argument("--scope", default="cpa_power_root/tb/dut")
    check_parser.add_argument("--list")
    check_parser.add_argument("--netlist", type=netlist_argument, action="append", default=[])
    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            window(arguments)
            return 0
        failures = check(arguments)
    except SaifError as error:
        print(f"FAIL {error}")
        return 1
    if failures:
        print(f"FAIL {failures} checks")
        return 1
    print("PASS every check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
