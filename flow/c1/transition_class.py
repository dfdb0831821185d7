#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "flow/c1"))
import flat_timing  # noqa: E402
import port_budgets  # noqa: E402

LEVEL_OF = dict(flat_timing.HIERARCHY["cpa_top"])
CORNER_NAME = {"slow": "SS", "typical": "TT", "fast": "FF"}


# DEF
# Each net's connections and its wire length by layer, from the paths of its ROUTED and NEW statements.
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         section(text, "COMPONENTS"), re.M):
        places[name] = (master, int(x) / units, int(y) / units)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = {}
    for entry in section(text, "NETS").split(";"):
        head = re.search(r"- (\S+)", entry)
        if not head:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        lengths = {}
        routing = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        for chunk in re.split(r"\bNEW\b", routing):
            tokens = chunk.split(None, 1)
            if len(tokens) < 2:
                continue
            layer = tokens[0]
            for path in re.split(r"\bVIRTUAL\b", re.sub(r"RECT \([^)]*\)", "", tokens[1])):
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                    last = points[-1] if points else (None, None)
                    points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
                length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / units
                if length:
                    lengths[layer] = lengths.get(layer, 0.0) + length
        nets[head.group(1)] = {"connections": connections, "lengths": lengths}
    return {"places": places, "pins": pins, "nets": nets}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"CLASS FAIL no {name} section")
    return match.group(1)


def net_with(design, instance, pin):
    found = [name for name, net in design["nets"].items() if (instance, pin) in net["connections"]]
    if len(found) != 1:
        raise SystemExit(f"CLASS FAIL {len(found)} nets reach {instance} {pin}")
    return found[0]


def describe_length(lengths):
    total = sum(lengths.values())
    layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()))
    return f"{total:.1f} um ({layers})" if total else "0.0 um"


# FLAT NETS
def read_flat(folders):
    nets = {}
    for folder in folders:
        for log in sorted(Path(folder).glob("*/flat.log")):
            text = log.read_text(errors="replace")
            if not re.search(r"^FLAT TRANSITION \S+ \S+ watched_pins \d+ nets \d+$", text, re.M):
                raise SystemExit(f"CLASS FAIL {log} has no transition report")
            for line in text.splitlines():
                match = re.fullmatch(r"FLAT NET (\S+) (\S+) (signal|clock) (\S+) (\S+) (\S+) crosses (\S+) loads (.*)", line)
                if not match:
                    continue
                mode, corner, kind, driver, cell, slew, crosses, loads = match.groups()
                far = []
                for load in loads.split():
                    name, master, value = load.rsplit(":", 2)
                    far.append((name, master, float(value)))
                worst = max([float(slew)] + [value for _, _, value in far])
                entry = nets.setdefault(driver, {"kind": kind, "cell": cell, "crosses": crosses, "sessions": [],
                                                 "worst": -1.0})
                entry["sessions"].append(f"{mode} {CORNER_NAME[corner]}")
                if worst > entry["worst"]:
                    entry.update({"worst": worst, "driver_slew": float(slew), "loads": far,
                                  "where": f"{mode} {CORNER_NAME[corner]}"})
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets near or over their transition limit in flat timing, with "
                                                 "their wires inside and outside the partitions.")
    parser.add_argument("--revision", required=True, choices=["A0", "B0", "C0", "C1"])
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing output folders of the revision")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat_timing.REVISION = args.revision
    flat_timing.BUILD = Path(args.build).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    nets = read_flat(args.flat)
    limit, clock_limit = flat_timing.TRANSITION_LIMITS[args.revision]

    # Each level's own timing at SS gives the transition at its output pins under the plan's budget, and the top's
    # timing over the partitions' views gives the transition that the view shows the top at each partition pin.
    libs = port_budgets.level_libraries("slow")
    suffix = flat_timing.SIGNOFF_SUFFIX[args.revision].replace("_", "-")
    alone = {}
    for level in ("cpa_bank", "cpa_expander"):
        signoff = flat_timing.signoff_dir(level)
        text = port_budgets.run_session(
            "ports", signoff / "layout/final.v", level, libs, out,
            {"CONTEXT_SPEF": str(signoff / "parasitics/SS.spef"),
             "CONTEXT_SDC": str(flat_timing.sdc_path(level, "func", None))})
        for port, slew in re.findall(r"^CONTEXT PORT (\S+) (\S+)$", text, re.M):
            alone[(level, port)] = float(slew)
    view_folder = {"A0": flat_timing.BUILD / "flow/views", "B0": flat_timing.BUILD / "b0/views",
                   "C0": flat_timing.BUILD / "c0/flow/views", "C1": flat_timing.BUILD / "c1/views"}[args.revision]
    top = flat_timing.signoff_dir("cpa_top")
    text = port_budgets.run_session(
        "top", top / "layout/final.v", "cpa_top", libs + [str(view_folder / f"{level}_slow.lib")
                                                          for level in ("cpa_bank", "cpa_expander")], out,
        {"CONTEXT_SPEF": str(top / "parasitics/SS.spef"),
         "CONTEXT_SDC": str(flat_timing.sdc_path("cpa_top", "func", None)),
         "CONTEXT_PARTITIONS": " ".join(LEVEL_OF)})
    seen = {}
    for instance, port, slew in re.findall(r"^CONTEXT PIN (\S+) (\S+) \S+ .*?pin_slew_ps (\S+)", text, re.M):
        seen[(instance, port)] = float(slew)

    designs = {"cpa_top": read_def(top / "layout/final.def")}
    for level in ("cpa_bank", "cpa_expander"):
        designs[level] = read_def(flat_timing.signoff_dir(level) / "layout/final.def")

    lines = [f"{args.revision}: nets at nine tenths of the transition limit or above in flat timing "
             f"(signal {limit:g} ps, clock {clock_limit:g} ps; watch {0.9 * limit:g} and {0.9 * clock_limit:g})", ""]
    crossing = {driver: net for driver, net in nets.items() if net["crosses"] != "-"}
    inside = {driver: net for driver, net in nets.items() if net["crosses"] == "-"}
    lines.append(f"{len(nets)} nets: {len(crossing)} cross a partition pin, {len(inside)} lie inside one level")
    lines.append("")
    for driver, net in sorted(crossing.items(), key=lambda item: -item[1]["worst"]):
        over = "OVER" if net["worst"] > (limit if net["kind"] == "signal" else clock_limit) else "near"
        lines.append(f"{over} {net['kind']} net from {driver} ({net['cell']}), worst {net['worst']:.1f} ps at "
                     f"{net['where']}; listed in {', '.join(sorted(set(net['sessions'])))}")
        lines.append(f"  driver transition {net['driver_slew']:.1f} ps")
        driver_parts = driver.split("/")
        if driver_parts[0] in LEVEL_OF:
            level = LEVEL_OF[driver_parts[0]]
            master, x, y = designs[level]["places"].get("/".join(driver_parts[1:-1]), ("?", 0.0, 0.0))
            lines.append(f"  driver inside {driver_parts[0]} ({level}) at {x:.1f}, {y:.1f} um")
        for pin in net["crosses"].split(","):
            instance, port = pin.split("/", 1)
            level = LEVEL_OF[instance]
            inner = net_with(designs[level], "PIN", port)
            outer = net_with(designs["cpa_top"], instance, port)
            px, py = designs[level]["pins"].get(port, (0.0, 0.0))
            lines.append(f"  crosses {pin} (pin at {px:.1f}, {py:.1f} um of {level})")
            lines.append(f"    wire inside {level}: net {inner}, {describe_length(designs[level]['nets'][inner]['lengths'])}")
            lines.append(f"    wire in the top: net {outer}, {describe_length(designs['cpa_top']['nets'][outer]['lengths'])}")
            if (level, port) in alone:
                lines.append(f"    pin transition in {level}'s own timing at SS under its own port budget: {alone[(level, port)]:.1f} ps")
            if (instance, port) in seen:
                lines.append(f"    pin transition that the {level} view gives the top at SS: {seen[(instance, port)]:.1f} ps")
        for name, master, value in net["loads"]:
            lines.append(f"  load {name} ({master}): {value:.1f} ps")
        lines.append("")
    lines.append("inside one level (judged by that level's own sign-off; worst pin, ps):")
    groups = {}
    for driver, net in inside.items():
        parts = driver.split("/")
        key = ("/".join([LEVEL_OF.get(parts[0], "cpa_top")] + parts[1:] if parts[0] in LEVEL_OF else parts), net["cell"])
        groups.setdefault(key, []).append((driver, net))
    for (name, cell), members in sorted(groups.items(), key=lambda item: -max(net["worst"] for _, net in item[1])):
        worst = max(net["worst"] for _, net in members)
        copies = f" in {len(members)} copies" if len(members) > 1 else ""
        kinds = members[0][1]["kind"]
        lines.append(f"  {worst:6.1f}  {kinds:6}  {name} ({cell}){copies}")
    report = "\n".join(lines) + "\n"
    (out / f"class_{args.revision}.txt").write_text(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
