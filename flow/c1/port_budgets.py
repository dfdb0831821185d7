#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import flat_timing  # noqa: E402

PARTITIONS = {"cpa_bank": ["u_bank_0", "u_bank_1", "u_bank_2", "u_bank_3"], "cpa_expander": ["u_expander"]}
INSTANCE_LEVEL = {instance: level for level, instances in PARTITIONS.items() for instance in instances}

# PLAN BUDGETS
# Every partition port is driven by a BUFx2 and loaded with 10 fF in the plan, under the 110 ps signal limit.
PLAN_DRIVER = ("BUFx2_ASAP7_75t_R", "Y")
PLAN_LOAD_FF = 10.0
SIGNAL_LIMIT_PS = 110.0
SUPPLIES = ("VDD", "VSS")


def run_session(role, netlist, top, libs, out, extra=None):
    env = dict(os.environ)
    env.update({"CONTEXT_ROLE": role, "CONTEXT_LIBS": " ".join(libs), "CONTEXT_NETLIST": str(netlist),
                "CONTEXT_TOP": top, "CONSTRAINTS_DIR": str(ROOT / "constraints")})
    env.update(extra or {})
    log = out / f"{role}_{top}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", str(ROOT / "flow/c1/port_context.tcl")],
                                cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text(errors="replace")
    failure = re.search(r"^CONTEXT FAIL (.*)$", text, re.M)
    if result.returncode != 0 or failure or not re.search(r"^CONTEXT DONE$", text, re.M):
        reason = failure.group(1) if failure else f"sta exited with {result.returncode}"
        raise SystemExit(f"BUDGET FAIL {role} session of {top}: {reason} (log {log})")
    return text


def level_libraries(corner):
    return flat_timing.cell_libraries("cpa_top", corner) + [
        str(flat_timing.NLDM / f"{ram}.lib") for ram in flat_timing.SRAMS]


def parse_top(text):
    outputs, inputs, skipped = {}, {}, {}
    for line in text.splitlines():
        if not line.startswith("CONTEXT PIN "):
            continue
        fields = line.split()
        instance, port, direction = fields[2], fields[3], fields[4]
        if instance not in INSTANCE_LEVEL:
            raise SystemExit(f"BUDGET FAIL unknown instance in: {line}")
        key = (INSTANCE_LEVEL[instance], port)
        match = re.fullmatch(r"CONTEXT PIN \S+ \S+ output load wire_ff (\S+) pins_ff (\S+) driver_pin_ff (\S+) "
                             r"pin_slew_ps (\S+) far_slew_ps (\S+) far (\S+) loads (\d+)", line)
        if match:
            wire, pins, own, pin_slew, far_slew = (float(value) for value in match.groups()[:5])
            outputs.setdefault(key, []).append({"instance": instance, "wire_ff": wire, "pins_ff": pins - own,
                                                "pin_slew": pin_slew, "far_slew": far_slew, "far": match.group(6)})
            continue
        match = re.fullmatch(r"CONTEXT PIN \S+ \S+ input driver (\S+) pin_slew_ps (\S+) logic (\S+)", line)
        if match:
            inputs.setdefault(key, []).append({"instance": instance, "driver": match.group(1),
                                               "pin_slew": float(match.group(2)), "logic": match.group(3)})
            continue
        if direction in ("input", "output", "inout") and len(fields) >= 6:
            skipped.setdefault(key, []).append(f"{instance}: {' '.join(fields[5:])}")
            continue
        raise SystemExit(f"BUDGET FAIL line not understood: {line}")
    return outputs, inputs, skipped


def main():
    parser = argparse.ArgumentParser(description="Partition port budgets from the C0 top's context at SS.")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder with C0's sign-off runs and views")
    parser.add_argument("--out", default=None, help="work folder, default BUILD/c1/budgets")
    parser.add_argument("--write", default=str(ROOT), help="root under which the constraints and configurations go")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    flat_timing.REVISION = "C0"
    flat_timing.BUILD = build
    out = Path(args.out).resolve() if args.out else build / "c1/budgets"
    out.mkdir(parents=True, exist_ok=True)
    libs = level_libraries("slow")
    views = [build / "c0/flow/views" / f"{level}_slow.lib" for level in PARTITIONS]
    signoff = build / "signoff"
    for path in views + [signoff / "cpa_top-c0/layout/final.v", signoff / "cpa_top-c0/parasitics/SS.spef"]:
        if not path.exists():
            raise SystemExit(f"BUDGET FAIL missing input {path}")

    # Drivers inside each partition, for the inputs that another partition drives.
    internal = {}
    for level in PARTITIONS:
        netlist = signoff / f"{level}-c0/layout/final.v"
        if not netlist.exists():
            raise SystemExit(f"BUDGET FAIL missing input {netlist}")
        text = run_session("drivers", netlist, level, libs, out)
        for port, master, pin in re.findall(r"^CONTEXT DRIVER (\S+) (\S+) (\S+)$", text, re.M):
            internal[(level, port)] = (master, pin)

    candidates = sorted({f"{master}/{pin}" for master, pin in internal.values()} | {"/".join(PLAN_DRIVER)})
    text = run_session("top", signoff / "cpa_top-c0/layout/final.v", "cpa_top",
                       libs + [str(view) for view in views], out,
                       {"CONTEXT_SPEF": str(signoff / "cpa_top-c0/parasitics/SS.spef"),
                        "CONTEXT_SDC": str(ROOT / "constraints/cpa_top_b0_func.sdc"),
                        "CONTEXT_PARTITIONS": " ".join(INSTANCE_LEVEL), "CONTEXT_DRIVES": " ".join(candidates)})
    outputs, inputs, skipped = parse_top(text)
    resistance = {}
    for cell_pin, value in re.findall(r"^CONTEXT DRIVE (\S+) (\S+)$", text, re.M):
        resistance[cell_pin] = float(value)

    plan_resistance = resistance["/".join(PLAN_DRIVER)]
    budgets = {level: [] for level in PARTITIONS}
    listed = {level: [] for level in PARTITIONS}

    # OUTPUTS
    # The load is the top's wire and the pins that it reaches, the worst copy of each pin. The top's wire also slows
    # the edge between the pin and the far load by w, with far^2 = pin^2 + w^2 in the top's own timing over the
    # views, and the pin may then have at most sqrt(limit^2 - w^2). The partition's own transition at its pin under
    # that load is reported beside it.
    loads = {key: max(copy["wire_ff"] + copy["pins_ff"] for copy in copies) for key, copies in outputs.items()}
    alone = {}
    for level in PARTITIONS:
        extra = out / f"{level}_context_loads.sdc"
        extra.write_text("".join(f"set_load -wire_load {max(load - PLAN_LOAD_FF, 0.0):.4f} [get_ports {bracket(port)}]\n"
                                 for (owner, port), load in sorted(loads.items()) if owner == level))
        signoff_run = signoff / f"{level}-c0"
        text = run_session("ports", signoff_run / "layout/final.v", level, libs, out,
                           {"CONTEXT_SPEF": str(signoff_run / "parasitics/SS.spef"),
                            "CONTEXT_SDC": f"{extra} {ROOT}/constraints/{level}_b0_func.sdc"})
        for port, slew in re.findall(r"^CONTEXT PORT (\S+) (\S+)$", text, re.M):
            alone[(level, port)] = float(slew)

    for (level, port), copies in sorted(outputs.items()):
        spread, worst = max((max(copy["far_slew"] ** 2 - copy["pin_slew"] ** 2, 0.0),
                             f"{copy['instance']}, far load {copy['far']} {copy['far_slew']:.1f} ps") for copy in copies)
        transition = math.floor(10 * math.sqrt(SIGNAL_LIMIT_PS ** 2 - spread)) / 10 if spread < SIGNAL_LIMIT_PS ** 2 else 0.0
        budgets[level].append({"port": port, "direction": "output", "context_load_ff": loads[(level, port)],
                               "load_ff": max(PLAN_LOAD_FF, math.ceil(10 * loads[(level, port)]) / 10),
                               "degradation_ps": math.sqrt(spread), "transition_ps": transition,
                               "pin_ps": alone[(level, port)], "worst": worst})

    # INPUTS
    # The weakest driver over the copies, by drive resistance at SS, unless the plan's BUFx2 is weaker. A pin held
    # by a tie cell or by case analysis in every copy has no transition to budget and keeps the plan's driver.
    for (level, port), copies in sorted(inputs.items()):
        drivers = []
        for copy in copies:
            kind, _, rest = copy["driver"].partition(":")
            if kind == "cell":
                master, pin, instance, drive = rest.split(":")
                drivers.append((float(drive), master, pin, f"{copy['instance']} from {instance}"))
            elif kind == "partition":
                owner, pin = rest.split(":")
                master, inner_pin = internal[(INSTANCE_LEVEL[owner], pin)]
                drivers.append((resistance[f"{master}/{inner_pin}"], master, inner_pin,
                                f"{copy['instance']} from {owner}/{pin}"))
            else:
                listed[level].append(f"{port}: {copy['instance']} is driven by {copy['driver']}, outside the top")
        tied = [copy for copy in copies if copy["logic"] in ("0", "1")]
        if len(tied) == len(copies) and all(master.startswith("TIE") for _, master, _, _ in drivers):
            listed[level].append(f"{port}: tied by a cell in every copy ({', '.join(sorted({m for _, m, _, _ in drivers}))}), "
                                 "keeps the plan's driver")
            continue
        drivers = [driver for driver in drivers if not driver[1].startswith("TIE")]
        if len(drivers) != len(copies):
            raise SystemExit(f"BUDGET FAIL {level} {port}: a tie cell drives some copies but not all")
        weakest = max(drivers)
        chosen = weakest if weakest[0] > plan_resistance else (plan_resistance, *PLAN_DRIVER, "plan")
        budgets[level].append({"port": port, "direction": "input", "context": f"{weakest[1]}/{weakest[2]} "
                               f"{weakest[0]:.3f} kohm ({weakest[3]})", "driver": chosen[1], "driver_pin": chosen[2],
                               "drive_kohm": chosen[0]})

    for (level, port), notes in sorted(skipped.items()):
        if port in SUPPLIES:
            continue
        for note in notes:
            listed[level].append(f"{port}: {note}, keeps the plan's budget")

    for level in PARTITIONS:
        write_level(level, budgets[level], listed[level], Path(args.write), out)
    return 0


def bracket(name):
    return "{" + name + "}"


def write_level(level, budgets, listed, root, out):
    generator = "flow/c1/port_budgets.py"
    source = "the C0 top's final netlist and SS parasitics from its sign-off run and the C0 partitions' SS views"
    loads = [f"# Written by {generator} from {source}.",
             "# Read ahead of the B0 constraints, which put the plan's 10 fF on every output as pin load. The top's",
             "# wire beyond that is added as wire load here, since a load set after the port budgets is timed wrongly.",
             ""]
    drivers = [f"# Written by {generator} from {source}.",
               "# Read after the B0 constraints, whose BUFx2 on every input it replaces where the top's driver is weaker.",
               ""]
    toml = [f"# Written by {generator} from {source}.", ""]
    report = [f"{level}: port budgets from the top's context at SS", ""]
    report.append(f"{'port':24} {'dir':4} {'context':100} {'budget'}")
    for budget in sorted(budgets, key=lambda entry: (entry["direction"], natural(entry["port"]))):
        port = budget["port"]
        if budget["direction"] == "output":
            extra = budget["load_ff"] - PLAN_LOAD_FF
            if extra > 0:
                loads.append(f"set_load -wire_load {extra:.1f} [get_ports {bracket(port)}]")
                toml += ["[[timing.port]]", f'name = "{port}"', f"load_ff = {budget['load_ff']:.1f}", ""]
            if budget["transition_ps"] < SIGNAL_LIMIT_PS:
                loads.append(f"set_max_transition {budget['transition_ps']:.1f} [get_ports {bracket(port)}]")
            context = (f"{budget['context_load_ff']:.2f} fF, pin {budget['pin_ps']:.1f} ps, wire "
                       f"{budget['degradation_ps']:.1f} ps ({budget['worst']})")
            report.append(f"{port:24} {'out':4} {context:100} {budget['load_ff']:.1f} fF, "
                          f"{budget['transition_ps']:.1f} ps")
        else:
            if budget["driver"] != PLAN_DRIVER[0]:
                drivers.append(f"if {{$sdc_mode ne \"view\"}} {{ set_driving_cell -lib_cell {budget['driver']} "
                               f"-pin {budget['driver_pin']} [get_ports {bracket(port)}] }}")
                toml += ["[[timing.port]]", f'name = "{port}"', f'driver = "{budget["driver"]}"', ""]
            report.append(f"{port:24} {'in':4} {budget['context']:100} {budget['driver']}")
    if listed:
        report += ["", "kept at the plan's budget:"] + [f"  {line}" for line in listed]
    (root / f"constraints/{level}_c1_loads.sdc").write_text("\n".join(loads) + "\n")
    (root / f"constraints/{level}_c1_drivers.sdc").write_text("\n".join(drivers) + "\n")
    (root / f"signoff/{level}_c1.ports.toml").write_text("\n".join(toml).rstrip() + "\n")
    (out / f"{level}.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
