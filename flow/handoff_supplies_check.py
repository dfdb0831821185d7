#!/usr/bin/env python3
"""Read-back of a level's supplies in its hand-off files.

- Liberty view: a voltage_map of VDD at the kit's voltage for the corner and of VSS at 0, nom_voltage equal to it,
  pg_pin groups VDD (primary_power) and VSS (primary_ground) and no other, no signal pin named VDD or VSS,
  related_power_pin VDD and related_ground_pin VSS on every pin and bus group, and exactly the netlist's ports.
- LEF abstract: exactly the netlist's ports plus VDD (USE POWER) and VSS (USE GROUND), each supply pin with
  ports on the layer where the level above connects to it; the kit technology LEF's database units, and every
  size and shape on its manufacturing grid.
- Power-aware netlist: the netlist's ports plus inout VDD and VSS; every instance's power pins on VDD and its
  ground pins on VSS, by the pin types of the masters' LEF; no signal pin on a supply; every instance of the
  netlist for timing present with the same master and signal connections, and the rest physical cells (no signal
  pins). At the top, the partitions' modules that follow the top's are those of the partitions' own files.

This parses Liberty, LEF and Verilog on its own, apart from the script that adds the Liberty supplies. Any line
it can't parse, any file missing, and any finding fails it.
"""
import argparse
import decimal
import gzip
import re
import sys
from pathlib import Path

POWER = "VDD"
GROUND = "VSS"
SUPPLIES = {POWER: "POWER", GROUND: "GROUND"}


class Finding(Exception):
    pass


def read_text(path):
    path = str(path)
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Finding(f"can't read {path}: {error}")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokenize(pattern, text, name, skipped):
    """The tokens of text by pattern, without those that skipped() drops; text that no token matches fails."""
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Finding(f"{name}: can't parse line {line}")
        token = match.group(0)
        position = match.end()
        if not skipped(token):
            tokens.append(token)
    return tokens


def liberty_tokens(text, name):
    return tokenize(LIBERTY_TOKEN, text, name,
                    lambda token: token.isspace() or token.startswith("/*") or token == "\\\n")


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def liberty_group(tokens, index, name):
    """Parse statements from tokens[index] up to the closing brace: a list of (kind, name, args, body)."""
    statements = []
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return statements, index + 1
        if index + 1 >= len(tokens):
            raise Finding(f"{name}: the file ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            if index + 2 >= len(tokens):
                raise Finding(f"{name}: attribute {token} has no value")
            statements.append(("simple", token, [unquote(tokens[index + 2])], None))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            close = index + 2
            args = []
            while close < len(tokens) and tokens[close] != ")":
                if tokens[close] != ",":
                    args.append(unquote(tokens[close]))
                close += 1
            if close >= len(tokens):
                raise Finding(f"{name}: {token}( is not closed")
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = liberty_group(tokens, index + 1, name)
                statements.append(("group", token, args, body))
            else:
                statements.append(("complex", token, args, None))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise Finding(f"{name}: unexpected {token!r} before {following!r}")
    return statements, index


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), Path(path).name)
    statements, index = liberty_group(tokens, 0, Path(path).name)
    if index < len(tokens):
        raise Finding(f"{Path(path).name}: text after the library group")
    libraries = [statement for statement in statements if statement[0] == "group" and statement[1] == "library"]
    if len(libraries) != 1 or len(statements) != 1:
        raise Finding(f"{Path(path).name}: not one library group")
    return libraries[0]


def simple(body, name):
    values = [statement[2][0] for statement in body if statement[0] == "simple" and statement[1] == name]
    return values


def bit_names(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def check_liberty(path, level, ports, kit_liberty):
    name = Path(path).name
    library = parse_liberty(path)
    body = library[3]
    kit = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)", read_text(kit_liberty)))
    if POWER not in kit:
        raise Finding(f"{kit_liberty} has no voltage_map of {POWER}")
    maps = {}
    for statement in body:
        if statement[0] == "complex" and statement[1] == "voltage_map":
            if len(statement[2]) != 2 or statement[2][0] in maps:
                raise Finding(f"{name}: voltage_map {statement[2]} is malformed or repeated")
            maps[statement[2][0]] = float(statement[2][1])
    if sorted(maps) != sorted([POWER, GROUND]):
        raise Finding(f"{name}: voltage_map names {sorted(maps)}, not {POWER} and {GROUND}")
    if abs(maps[POWER] - float(kit[POWER])) > 1e-9 or maps[GROUND] != 0.0:
        raise Finding(f"{name}: voltage_map {POWER} {maps[POWER]} and {GROUND} {maps[GROUND]}, "
                      f"the corner's are {kit[POWER]} and 0")
    nominal = simple(body, "nom_voltage")
    if len(nominal) != 1 or abs(float(nominal[0]) - maps[POWER]) > 1e-9:
        raise Finding(f"{name}: nom_voltage {nominal} differs from voltage_map {POWER} {maps[POWER]}")
    cells = [statement for statement in body if statement[0] == "group" and statement[1] == "cell"]
    if len(cells) != 1 or cells[0][2] != [level]:
        raise Finding(f"{name}: the library holds {[cell[2] for cell in cells]}, not the one cell {level}")

    pg_pins = {}
    pins = []
    missing = []
    for statement in cells[0][3]:
        if statement[0] != "group":
            continue
        if statement[1] == "pg_pin":
            pin = statement[2][0]
            pg_pins[pin] = (simple(statement[3], "pg_type"), simple(statement[3], "voltage_name"))
        elif statement[1] in ("pin", "bus"):
            groups = [statement]
            if statement[1] == "bus":
                groups += [member for member in statement[3] if member[0] == "group" and member[1] == "pin"]
            for group in groups:
                pin = group[2][0]
                if group[1] == "pin":
                    pins.append(pin)
                if (simple(group[3], "related_power_pin") != [POWER]
                        or simple(group[3], "related_ground_pin") != [GROUND]):
                    missing.append(pin)
    expected = {POWER: (["primary_power"], [POWER]), GROUND: (["primary_ground"], [GROUND])}
    if pg_pins != expected:
        raise Finding(f"{name}: pg_pin groups {pg_pins}, not {expected}")
    if POWER in pins or GROUND in pins:
        raise Finding(f"{name}: a supply is a signal pin")
    if missing:
        raise Finding(f"{name}: {len(missing)} pin or bus groups lack related_power_pin {POWER} or "
                      f"related_ground_pin {GROUND}, {missing[0]} first")
    if sorted(pins) != sorted(ports):
        raise Finding(f"{name}: the signal pins differ from the netlist's ports")
    return f"{name} {POWER} {maps[POWER]} V, {len(pins)} signal pins with related supplies"


# LEF
def lef_tokens(path):
    text = read_text(path)
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def parse_lef(path):
    """Macros of a LEF file: {macro: {pin: {"use": USE, "layers": {layer: rects}}}}."""
    tokens = lef_tokens(path)
    macros = {}
    index = 0

    def statement_end(position):
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        return position + 1

    while index < len(tokens):
        token = tokens[index]
        if token == "PROPERTYDEFINITIONS":
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == token):
                index += 1
            index += 2
        elif token == "MACRO":
            macro = tokens[index + 1]
            pins = macros.setdefault(macro, {})
            index += 2
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == macro):
                if tokens[index] == "PIN":
                    pin = tokens[index + 1]
                    record = pins.setdefault(pin, {"use": "SIGNAL", "layers": {}})
                    index += 2
                    layer = None
                    while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == pin):
                        word = tokens[index]
                        if word == "USE":
                            record["use"] = tokens[index + 1]
                            index = statement_end(index)
                        elif word == "LAYER":
                            layer = tokens[index + 1]
                            record["layers"].setdefault(layer, 0)
                            index = statement_end(index)
                        elif word == "RECT" or word == "POLYGON":
                            if layer is None:
                                raise Finding(f"{Path(path).name}: pin {pin} of {macro} has a shape without a layer")
                            record["layers"][layer] += 1
                            index = statement_end(index)
                        elif word in ("PORT", "END"):
                            index += 1
                        else:
                            index = statement_end(index)
                    if index >= len(tokens):
                        raise Finding(f"{Path(path).name}: pin {pin} of {macro} is not closed")
                    index += 2
                elif tokens[index] == "OBS":
                    while index < len(tokens) and tokens[index] != "END":
                        index = statement_end(index) if tokens[index] not in ("OBS",) else index + 1
                    index += 1
                else:
                    index = statement_end(index) if tokens[index] != "END" else index + 1
            if index >= len(tokens):
                raise Finding(f"{Path(path).name}: macro {macro} is not closed")
            index += 2
        else:
            index += 1
    return macros


def lef_units(path):
    tokens = lef_tokens(path)
    units = [tokens[index + 3] for index in range(len(tokens) - 3)
             if tokens[index:index + 3] == ["UNITS", "DATABASE", "MICRONS"]]
    grids = [tokens[index + 1] for index in range(len(tokens) - 1) if tokens[index] == "MANUFACTURINGGRID"]
    return tokens, units, grids


def check_grid(path, tech):
    name = Path(path).name
    _, tech_units, tech_grids = lef_units(tech)
    if len(tech_units) != 1 or len(tech_grids) != 1:
        raise Finding(f"{Path(tech).name}: not one database unit and one manufacturing grid")
    tokens, units, grids = lef_units(path)
    if units != tech_units:
        raise Finding(f"{name}: database units {' '.join(units) or 'missing'}, the technology LEF's are {tech_units[0]}")
    if grids and grids != tech_grids:
        raise Finding(f"{name}: manufacturing grid {' '.join(grids)}, the technology LEF's is {tech_grids[0]}")
    grid = decimal.Decimal(tech_grids[0])
    off = []
    for index, token in enumerate(tokens):
        if token in ("RECT", "SIZE"):
            end = index + 1
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            for value in tokens[index + 1:end]:
                if value == "BY":
                    continue
                try:
                    number = decimal.Decimal(value)
                except decimal.InvalidOperation:
                    raise Finding(f"{name}: {token} value {value} is not a number")
                if number % grid != 0:
                    off.append(value)
    if off:
        raise Finding(f"{name}: {len(off)} coordinates off the {grid} um manufacturing grid, {off[0]} first")
    return f"{tech_units[0]} database units a micron and every shape on the {grid} um grid, as the technology LEF"


def check_abstract(path, level, ports, layer):
    name = Path(path).name
    macros = parse_lef(path)
    if list(macros) != [level]:
        raise Finding(f"{name}: macros {list(macros)}, not {level} alone")
    pins = macros[level]
    signals = sorted(pin for pin, record in pins.items() if record["use"] not in ("POWER", "GROUND"))
    supplies = {pin: record["use"] for pin, record in pins.items() if record["use"] in ("POWER", "GROUND")}
    if supplies != SUPPLIES:
        raise Finding(f"{name}: supply pins {supplies}, not {POWER} USE POWER and {GROUND} USE GROUND")
    if signals != sorted(ports):
        raise Finding(f"{name}: the signal pins differ from the netlist's ports")
    shapes = {}
    for pin in SUPPLIES:
        count = pins[pin]["layers"].get(layer, 0)
        if count == 0:
            raise Finding(f"{name}: supply pin {pin} has no port on {layer}")
        shapes[pin] = count
    return f"{name} {POWER} and {GROUND} with {shapes[POWER]} and {shapes[GROUND]} shapes on {layer}"


# VERILOG
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;:\[\]{}]", re.S)


def verilog_tokens(path):
    return tokenize(VERILOG_TOKEN, read_text(path), Path(path).name,
                    lambda token: token.isspace() or token.startswith("//") or token.startswith("/*"))


def parse_verilog(path):
    """Modules of a structural netlist: {module: {"ports": [...], "directions": {port: (dir, bits)},
    "instances": {name: (master, {pin: tuple of tokens})}, "tokens": tuple}}."""
    name = Path(path).name
    tokens = verilog_tokens(path)
    modules = {}
    index = 0

    def expect(position, token):
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end of the file"
            raise Finding(f"{name}: {token!r} expected, {found!r} found")
        return position + 1

    def until(position, token):
        while position < len(tokens) and tokens[position] != token:
            position += 1
        if position >= len(tokens):
            raise Finding(f"{name}: {token!r} missing")
        return position

    while index < len(tokens):
        start = index
        index = expect(index, "module")
        module = tokens[index]
        index = expect(index + 1, "(")
        close = until(index, ")")
        ports = [token for token in tokens[index:close] if token != ","]
        index = expect(close + 1, ";")
        directions = {}
        instances = {}
        while index < len(tokens) and tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                end = until(index, ";")
                body = tokens[index + 1:end]
                width = None
                if body and body[0] == "[":
                    if len(body) < 5 or body[2] != ":" or body[4] != "]":
                        raise Finding(f"{name}: range of {word} not understood in {module}")
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                if word != "wire":
                    for port in [token for token in body if token != ","]:
                        directions[port] = (word, width)
                index = end + 1
            elif word in ("assign", "supply0", "supply1", "tri", "reg"):
                raise Finding(f"{name}: {word} in {module} is not a structural netlist statement")
            else:
                master, instance = word, tokens[index + 1]
                index = expect(index + 2, "(")
                connections = {}
                while tokens[index] != ")":
                    index = expect(index, ".")
                    pin = tokens[index]
                    index = expect(index + 1, "(")
                    depth = 0
                    begin = index
                    while index < len(tokens) and (depth > 0 or tokens[index] != ")"):
                        if tokens[index] in ("(", "{", "["):
                            depth += 1
                        elif tokens[index] in (")", "}", "]"):
                            depth -= 1
                        index += 1
                    if index >= len(tokens):
                        raise Finding(f"{name}: pin {pin} of {instance} is not closed")
                    if pin in connections:
                        raise Finding(f"{name}: pin {pin} of {instance} is connected twice")
                    connections[pin] = tuple(tokens[begin:index])
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                index = expect(index + 1, ";")
                if instance in instances:
                    raise Finding(f"{name}: instance {instance} twice in {module}")
                instances[instance] = (master, connections)
        index = expect(index, "endmodule")
        if module in modules:
            raise Finding(f"{name}: module {module} twice")
        missing = [port for port in ports if port not in directions]
        if missing:
            raise Finding(f"{name}: port {missing[0]} of {module} has no direction")
        modules[module] = {"ports": ports, "directions": directions, "instances": instances,
                           "tokens": tuple(tokens[start:index])}
    return modules


def port_bits(module):
    bits = []
    for port in module["ports"]:
        width = module["directions"][port][1]
        bits += [port] if width is None else bit_names(port, *width)
    return [bit.lstrip("\\") for bit in bits]


def check_netlists(netlist_path, pg_path, level, masters, included):
    netlist = parse_verilog(netlist_path)
    pg = parse_verilog(pg_path)
    name = Path(pg_path).name
    if list(netlist) != [level]:
        raise Finding(f"{Path(netlist_path).name}: modules {list(netlist)}, not {level} alone")
    expected_modules = [level] + [module for path in included for module in parse_verilog(path)]
    if sorted(pg) != sorted(expected_modules) or list(pg)[0] != level:
        raise Finding(f"{name}: modules {list(pg)}, not {expected_modules} with {level} first")
    for path in included:
        for module, content in parse_verilog(path).items():
            if pg[module]["tokens"] != content["tokens"]:
                raise Finding(f"{name}: module {module} differs from {Path(path).name}")

    timing = netlist[level]
    power = pg[level]
    supply_ports = {port: power["directions"].get(port) for port in SUPPLIES}
    if any(direction != ("inout", None) for direction in supply_ports.values()):
        raise Finding(f"{name}: {POWER} and {GROUND} are not both inout ports: {supply_ports}")
    if [port for port in power["ports"] if port not in SUPPLIES] != timing["ports"]:
        raise Finding(f"{name}: the ports besides {POWER} and {GROUND} differ from {Path(netlist_path).name}")
    for port in timing["ports"]:
        if power["directions"][port] != timing["directions"][port]:
            raise Finding(f"{name}: port {port} differs from {Path(netlist_path).name}")

    supplied = 0
    physical = 0
    for instance, (master, connections) in power["instances"].items():
        if master not in masters:
            raise Finding(f"{name}: master {master} of {instance} is in no LEF read")
        pins = masters[master]
        supply_pins = {pin: record["use"] for pin, record in pins.items() if record["use"] in ("POWER", "GROUND")}
        if not supply_pins:
            raise Finding(f"{name}: master {master} of {instance} has no supply pin")
        for pin in connections:
            if pin not in pins and not any(other.startswith(pin + "[") for other in pins):
                raise Finding(f"{name}: {instance} connects {pin}, which {master} doesn't have")
        for pin, use in supply_pins.items():
            net = connections.get(pin, ())
            want = POWER if use == "POWER" else GROUND
            if net != (want,):
                raise Finding(f"{name}: supply pin {pin} of {instance} is on {' '.join(net) or 'nothing'}, not {want}")
            supplied += 1
        signals = {pin: net for pin, net in connections.items() if pin not in supply_pins}
        for pin, net in signals.items():
            if POWER in net or GROUND in net:
                raise Finding(f"{name}: signal pin {pin} of {instance} is on a supply")
        if instance in timing["instances"]:
            if timing["instances"][instance] != (master, signals):
                raise Finding(f"{name}: {instance} differs from {Path(netlist_path).name}")
        else:
            if any(record["use"] not in ("POWER", "GROUND") for record in pins.values()):
                raise Finding(f"{name}: {instance} ({master}) has signal pins but is not in "
                              f"{Path(netlist_path).name}")
            physical += 1
    absent = [instance for instance in timing["instances"] if instance not in power["instances"]]
    if absent:
        raise Finding(f"{name}: {len(absent)} instances of {Path(netlist_path).name} are missing, {absent[0]} first")
    return (f"{name} {len(power['instances'])} instances ({physical} physical), {supplied} supply pins on "
            f"{POWER} and {GROUND}" + (f", {len(included)} partition modules as delivered" if included else "")), \
        port_bits(timing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist for timing")
    parser.add_argument("--pg-netlist", required=True, help="the power-aware netlist")
    parser.add_argument("--included", nargs="*", default=[], help="partitions' power-aware netlists")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the instances' masters")
    parser.add_argument("--abstract", required=True, help="the level's LEF abstract")
    parser.add_argument("--strap-layer", required=True, help="the layer of the supply pins' ports above")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="the level's Liberty views")
    parser.add_argument("--kit-liberty", nargs="+", required=True, help="a kit Liberty file of each view's corner")
    args = parser.parse_args()
    if len(args.liberty) != len(args.kit_liberty):
        sys.exit("handoff supplies: FAIL one kit Liberty file is needed for each view")

    try:
        masters = {}
        for path in args.cell_lef:
            masters.update(parse_lef(path))
        netlist_line, ports = check_netlists(args.netlist, args.pg_netlist, args.level, masters, args.included)
        lines = [netlist_line, check_abstract(args.abstract, args.level, ports, args.strap_layer),
                 f"{Path(args.abstract).name} at {check_grid(args.abstract, args.tech_lef)}"]
        for view, kit in zip(args.liberty, args.kit_liberty):
            lines.append(check_liberty(view, args.level, ports, kit))
    except Finding as finding:
        sys.exit(f"handoff {args.level} supplies: FAIL {finding}")
    for line in lines:
        print(f"handoff {args.level} supplies: {line}")


if __name__ == "__main__":
    main()
