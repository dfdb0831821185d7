#!/usr/bin/env python3
"""Give a hand-off timing view its supplies, the way the kit's own Liberty files carry them.

OpenSTA's write_timing_model writes a level's supply ports VDD and VSS as plain signal inputs. This script turns
them into pg_pin groups (VDD primary power, VSS primary ground), adds a voltage_map of both to the library, with
VDD at the voltage of the kit's Liberty file of the same corner, and puts related_power_pin and related_ground_pin
on every signal pin and bus. Anything in the view that is not as write_timing_model writes it stops the script.
"""
import argparse
import gzip
import re
import sys

POWER = "VDD"
GROUND = "VSS"
PIN = re.compile(r'^(\s*)(pin|bus)\("([^"]+)"\)\s*\{\s*$')
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*(input|output|inout)\s*;\s*$")


def fail(message):
    sys.exit(f"handoff_liberty_supplies: {message}")


def kit_voltages(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    voltages = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE+]+)\s*\)\s*;", text))
    if POWER not in voltages or GROUND not in voltages:
        fail(f"{path} has no voltage_map of {POWER} and {GROUND}")
    return voltages[POWER], voltages[GROUND]


def add_supplies(lines, power_voltage, ground_voltage, script):
    out = []
    cells = 0
    supplies_found = []
    signal_groups = 0
    pending = None  # the pin or bus group whose direction line is still to come
    index = 0
    nominal = None
    comment_done = False
    map_done = False
    while index < len(lines):
        line = lines[index]
        if re.match(r"^\s*(voltage_map|pg_pin|related_power_pin|related_ground_pin)\b", line):
            fail(f"line {index + 1} already has supply attributes: {line.strip()}")
        match = re.match(r'^(\s*)comment\s*:\s*"[^"]*"\s*;\s*$', line)
        if match and not comment_done:
            out.append(f'{match.group(1)}comment                        : "timing view by OpenSTA write_timing_model, '
                       f'supplies added by {script}";\n')
            comment_done = True
            index += 1
            continue
        match = re.match(r"^(\s*)voltage_unit\s*:.*;\s*$", line)
        if match:
            out.append(line)
            out.append(f"{match.group(1)}voltage_map ({POWER}, {power_voltage});\n")
            out.append(f"{match.group(1)}voltage_map ({GROUND}, {ground_voltage});\n")
            map_done = True
            index += 1
            continue
        match = re.match(r"^\s*nom_voltage\s*:\s*([-0-9.eE+]+)\s*;\s*$", line)
        if match:
            nominal = match.group(1)
        if re.match(r'^\s*cell\s*\(', line):
            cells += 1
        match = PIN.match(line)
        if match and match.group(3) in (POWER, GROUND):
            # The supply pin as write_timing_model writes it: a direction, a zero capacitance and nothing else.
            indent, name = match.group(1), match.group(3)
            body = [text.strip() for text in lines[index + 1:index + 4]]
            if body != ["direction : input;", "capacitance : 0.0000;", "}"]:
                fail(f"supply pin {name} at line {index + 1} is not a bare input: {body}")
            kind = "primary_power" if name == POWER else "primary_ground"
            out.append(f'{indent}pg_pin("{name}") {{\n{indent}  pg_type : {kind};\n'
                       f'{indent}  voltage_name : "{name}";\n{indent}}}\n')
            supplies_found.append(name)
            index += 4
            continue
        if match:
            if pending is not None:
                fail(f"group {pending} has no direction before line {index + 1}")
            pending = match.group(3)
            out.append(line)
            index += 1
            continue
        match = DIRECTION.match(line)
        if match and pending is not None:
            out.append(line)
            out.append(f'{match.group(1)}related_power_pin : "{POWER}";\n')
            out.append(f'{match.group(1)}related_ground_pin : "{GROUND}";\n')
            signal_groups += 1
            pending = None
            index += 1
            continue
        out.append(line)
        index += 1

    if cells != 1:
        fail(f"the view has {cells} cells, not one")
    if sorted(supplies_found) != sorted([POWER, GROUND]):
        fail(f"the view's supply pins are {supplies_found}, not one {POWER} and one {GROUND}")
    if pending is not None:
        fail(f"group {pending} has no direction")
    if not comment_done or not map_done:
        fail("the view has no comment or no voltage_unit line to place the supplies after")
    if nominal is None or abs(float(nominal) - float(power_voltage)) > 1e-9:
        fail(f"the view's nom_voltage {nominal} differs from the corner's {POWER} of {power_voltage}")
    if signal_groups == 0:
        fail("the view has no signal pin")
    return out, signal_groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_liberty", help="a kit Liberty file of the view's corner, for its voltage_map")
    parser.add_argument("view", help="the view as write_timing_model wrote it")
    parser.add_argument("out", help="the view with its supplies")
    args = parser.parse_args()

    power_voltage, ground_voltage = kit_voltages(args.kit_liberty)
    with open(args.view) as handle:
        lines = handle.readlines()
    script = "flow/handoff_liberty_supplies.py"
    out, groups = add_supplies(lines, power_voltage, ground_voltage, script)
    with open(args.out, "w") as handle:
        handle.write(f"/* {args.out.rsplit('/', 1)[-1].removesuffix('.new')}: written by OpenSTA write_timing_model "
                     f"(flow/handoff_view.tcl), supplies added by {script} */\n")
        handle.writelines(out)
    print(f"handoff_liberty_supplies: {POWER} at {power_voltage} V and {GROUND} at {ground_voltage} V as pg_pin groups, "
          f"related supply pins on {groups} pin and bus groups")


if __name__ == "__main__":
    main()
