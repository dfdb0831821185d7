#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
NLDM = FLOW_HOME / "platforms/asap7/lib/NLDM"

# LEVELS
# Instance to partition module, as placed in cpa_top.
HIERARCHY = {
    "cpa_top": {
        "u_expander": "cpa_expander",
        "u_bank_0": "cpa_bank",
        "u_bank_1": "cpa_bank",
        "u_bank_2": "cpa_bank",
        "u_bank_3": "cpa_bank",
    },
    "cpa_expander": {},
    "cpa_bank": {},
}
SRAMS = ["fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_32x46", "fakeregfile_64x64"]

# CORNERS
# Flow corner name, the platform's cell list and the sign-off corner that names its SPEF and figures.
CORNERS = {
    "slow": ("WC_NLDM_LIB_FILES", "SS"),
    "fast": ("BC_NLDM_LIB_FILES", "FF"),
    "typical": ("TC_NLDM_LIB_FILES", "TT"),
}


# REVISIONS
# B0 is an ECO on A0's databases under its own constraints. C0 is built from synthesis into build/c0/flow under
# B0's constraints: its flow reads constraints/LEVEL_c0.sdc, which sources LEVEL_b0.sdc, and its sign-off
# configurations name B0's mode files. D0 is built the same way into build/d0/flow, and its sign-off configurations
# name C1's mode files for the bank, D0's for the expander and B0's for the top. Each revision has its results,
# sign-off runs and SDC files.
REVISION = "A0"
SIGNOFF_SUFFIX = {"A0": "", "B0": "_b0", "C0": "_c0", "C1": "_c1", "D0": "_d0"}
BUILD = ROOT / "build"

# TRANSITION LIMITS
# The specification's limits on signal and clock nets, ps: A0's base figures, and the 110 ps signal limit from B0
# on. Flat timing lists every net at nine tenths of a limit or above in every revision, and judges the limits with
# --require-met in those listed here (C1 and D0, whose port budgets come from the top's context).
TRANSITION_LIMITS = {"A0": (150.0, 80.0), "B0": (110.0, 80.0), "C0": (110.0, 80.0), "C1": (110.0, 80.0),
                     "D0": (110.0, 80.0)}
JUDGED_TRANSITIONS = {"C1", "D0"}


def flow_folder():
    return BUILD / {"C0": "c0/flow", "D0": "d0/flow"}.get(REVISION, "flow")


def flow_results(level):
    if REVISION in ("B0", "C1"):
        return BUILD / REVISION.lower() / level
    return flow_folder() / level / "results/asap7" / level / "base"


def signoff_dir(level):
    return BUILD / "signoff" / (level + SIGNOFF_SUFFIX[REVISION].replace("_", "-"))


# The flow's own SDC for the flow mode, else the one file that the revision's sign-off configuration names for the
# mode, so that flat timing reads exactly what sign-off reads.
def sdc_path(level, mode, sdc_dir):
    if mode == "flow":
        name = Path(f"constraints/{level}{SIGNOFF_SUFFIX[REVISION]}.sdc")
    else:
        config = ROOT / "signoff" / f"{level}{SIGNOFF_SUFFIX[REVISION]}.toml"
        entries = [entry for entry in tomllib.loads(config.read_text()).get("mode", []) if entry.get("name") == mode]
        if len(entries) != 1 or len(entries[0].get("sdc", [])) != 1:
            raise SystemExit(f"FLAT FAIL {config.relative_to(ROOT)} names no single SDC file for mode {mode}")
        name = Path(entries[0]["sdc"][0])
    return Path(sdc_dir).resolve() / name.name if sdc_dir else ROOT / name


def cell_libraries(level, corner):
    variable = CORNERS[corner][0]
    output = subprocess.run(
        ["make", "--no-print-directory", "-s", "-C", str(FLOW_HOME),
         f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"WORK_HOME={flow_folder()}/{level}", f"print-{variable}"],
        check=True, capture_output=True, text=True).stdout
    match = re.search(rf"^{variable}: (.*)$", output, re.M)
    if not match or not match.group(1).split():
        raise SystemExit(f"FLAT FAIL the flow prints no {variable}")
    return match.group(1).split()


def level_inputs(level, corner, source):
    """Netlist and SPEF of one level: sign-off's export after a complete run, else the flow's final database."""
    signoff = signoff_dir(level)
    netlist = signoff / "layout/final.v"
    spef = signoff / "parasitics" / f"{CORNERS[corner][1]}.spef"
    report = signoff / "report.json"
    final_odb = flow_results(level) / "6_final.odb"
    complete = netlist.exists() and spef.exists() and report.exists() and report.stat().st_mtime >= netlist.stat().st_mtime
    current = complete and (not final_odb.exists() or final_odb.stat().st_mtime <= netlist.stat().st_mtime)
    # A database copied again with the same bytes after its sign-off run is still the one signed off, which the
    # run's report gives by hash.
    if complete and not current and final_odb.exists():
        signed = json.loads(report.read_text()).get("inputs", {}).get(f"build/{final_odb.relative_to(BUILD)}")
        current = signed == hashlib.sha256(final_odb.read_bytes()).hexdigest()
    if source == "auto" and current:
        return netlist, spef, "signoff"
    return flow_results(level) / "6_final.v", flow_results(level) / "6_final.spef", "flow"


def overrides(pairs, what):
    found = {}
    for pair in pairs:
        key, _, value = pair.partition("=")
        if not value:
            raise SystemExit(f"FLAT FAIL --{what} takes NAME=PATH or NAME=none, not {pair}")
        found[key] = value if value == "none" else str(Path(value).resolve())
    return found


def session(args, mode, corner, out):
    top = args.level
    partitions = HIERARCHY[top]
    netlist_override = overrides(args.netlist, "netlist")
    spef_override = overrides(args.spef, "spef")
    notes = []

    netlists = {}
    spefs = []
    for instance, level in [("top", top)] + list(partitions.items()):
        netlist, spef, source = level_inputs(level, corner, args.inputs)
        if source == "flow":
            notes.append(f"{instance} ({level}): flow netlist and the one OpenRCX SPEF for every corner")
        else:
            notes.append(f"{instance} ({level}): sign-off export, {CORNERS[corner][1]} SPEF")
        netlists.setdefault(level, str(netlist))
        spefs.append((instance, str(spef)))

    for level, value in netlist_override.items():
        if level not in netlists:
            raise SystemExit(f"FLAT FAIL --netlist names {level}, which is not in {top}")
        netlists[level] = value
        notes.append(f"netlist of {level} replaced by {value}")
    kept = []
    for instance, spef in spefs:
        value = spef_override.pop(instance, spef)
        if value != spef:
            notes.append(f"SPEF of {instance} replaced by {value}")
        if value != "none":
            kept.append((instance, value))
    if spef_override:
        raise SystemExit(f"FLAT FAIL --spef names {' '.join(spef_override)}, not instances of {top}")

    sdc = sdc_path(top, mode, args.sdc_dir)
    libs = cell_libraries(top, corner) + [str(NLDM / f"{ram}.lib") for ram in SRAMS]
    env = dict(os.environ)
    env.update({
        "FLAT_TOP": top,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBS": " ".join(libs),
        "FLAT_NETLISTS": " ".join(path for path in netlists.values() if path != "none"),
        "FLAT_SPEFS": " ".join(f"{'-' if instance == 'top' else instance} {path}" for instance, path in kept),
        "FLAT_PARTITIONS": " ".join(partitions),
        "FLAT_SDC": str(sdc),
        # LEVEL_c0.sdc finds the B0 file that it sources by this folder.
        "CONSTRAINTS_DIR": str(sdc.parent),
        "FLAT_REPORTS": str(out),
        "FLAT_UNANNOTATED_SHARE": str(args.unannotated_share),
        "FLAT_SIGNAL_LIMIT": str(args.transition_limits[0]),
        "FLAT_CLOCK_LIMIT": str(args.transition_limits[1]),
    })

    out.mkdir(parents=True, exist_ok=True)
    log = out / "flat.log"
    for note in notes:
        print(f"FLAT INFO {mode} {corner} {note}")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                     str(ROOT / "flow/flat_timing.tcl")],
                                    cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = None
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("FLAT "):
            print(line)
    errors = []
    if returncode is None:
        errors.append(f"time-out after {args.timeout} s")
    elif returncode != 0:
        tool_errors = [line for line in text.splitlines() if re.match(r"Error|Warning 199", line)]
        errors.append(f"sta exited with {returncode}" + (f": {tool_errors[0]}" if tool_errors else ""))
    # A constraint that matches nothing in the flat netlist leaves its paths untimed.
    unmatched = [line for line in text.splitlines() if re.match(r"Warning \d+: .*'[^']*' not found", line)]
    if unmatched:
        errors.append(f"{len(unmatched)} SDC names match nothing, first: {unmatched[0]}")
    results = re.findall(rf"^FLAT {mode} {corner} setup_wns_ps (\S+) tns_ps (\S+) hold_wns_ps (\S+) hold_tns_ps (\S+)$",
                         text, re.M)
    if returncode == 0 and len(results) != 1:
        errors.append("no result line")
    figures = None
    if not errors:
        setup, tns, hold, hold_tns = (float(value) for value in results[0])
        figures = {"setup_wns_ps": setup, "tns_ps": tns, "hold_wns_ps": hold, "hold_tns_ps": hold_tns}
    internal = re.findall(rf"^FLAT {mode} {corner} internal setup_wns_ps (\S+) hold_wns_ps (\S+)$", text, re.M)
    if figures and internal:
        figures["internal_setup_ps"], figures["internal_hold_ps"] = internal[0]
    boundary = {}
    for instance, side, slack in re.findall(rf"^FLAT BOUNDARY {mode} {corner} (\S+) (setup|hold)\s+(\S+)", text, re.M):
        boundary.setdefault(instance, {})[side] = slack
    transitions = {}
    for kind, limit, watch, slew, pin in re.findall(
            rf"^FLAT TRANSITION {mode} {corner} (signal|clock) limit_ps (\S+) watch_ps (\S+) worst_ps (\S+) pin (\S+)$",
            text, re.M):
        transitions[kind] = {"limit_ps": float(limit), "watch_ps": float(watch),
                             "worst_ps": float(slew) if pin != "-" else None, "pin": pin if pin != "-" else None}
    nets = re.findall(rf"^FLAT NET {mode} {corner} (signal|clock) .*$", text, re.M)
    watched = re.findall(rf"^FLAT TRANSITION {mode} {corner} watched_pins (\d+) nets (\d+)$", text, re.M)
    if returncode == 0 and (set(transitions) != {"signal", "clock"} or len(watched) != 1
                            or int(watched[0][1]) != len(nets)):
        errors.append("no complete transition report")
    for error in errors:
        print(f"FLAT FAIL {mode} {corner}: {error} (log {log})")
    print(f"FLAT INFO {mode} {corner} took {seconds:.0f} s")
    return {"mode": mode, "corner": corner, "seconds": round(seconds), "figures": figures, "boundary": boundary,
            "transitions": transitions, "watched_nets": {kind: nets.count(kind) for kind in ("signal", "clock")},
            "errors": errors, "inputs": notes}


# COMPARISON
def references(level):
    """The level's own timing: sign-off's figures per mode and corner, and the flow's final report."""
    found = []
    report = signoff_dir(level) / "report.json"
    if report.exists():
        figures = json.loads(report.read_text()).get("figures", {})
        rows = {}
        for key, value in figures.items():
            match = re.fullmatch(r"(setup|hold)_slack_(\w+)_(SS|FF|TT)_ns", key)
            if match:
                side, mode, corner = match.groups()
                rows.setdefault((mode, corner), {})[side] = value * 1000.0
        if rows:
            found.append((f"sign-off report of {level}", rows))
    metrics = flow_folder() / level / "logs/asap7" / level / "base/6_report.json"
    if REVISION != "B0" and metrics.exists():
        data = json.loads(metrics.read_text())
        setup = data.get("finish__timing__setup__ws")
        hold = data.get("finish__timing__hold__ws")
        if setup is not None and hold is not None:
            found.append((f"flow final report of {level} (flow SDC, slow and fast in one session, one SPEF)",
                          {("flow", "slow+fast"): {"setup": setup, "hold": hold}}))
    return found


def compare(level, runs):
    lines = []
    flow_runs = {run["corner"]: run["figures"] for run in runs if run["mode"] == "flow" and run["figures"]}
    for source, own_rows in references(level):
        rows = []
        for run in runs:
            key = (run["mode"], CORNERS[run["corner"]][1])
            if run["figures"] and key in own_rows:
                rows.append((run["mode"], run["corner"], run["figures"], own_rows[key]))
        if ("flow", "slow+fast") in own_rows and {"slow", "fast"} <= flow_runs.keys():
            joined = {side: min(flow_runs["slow"][side], flow_runs["fast"][side]) for side in ("setup_wns_ps", "hold_wns_ps")}
            rows.append(("flow", "slow+fast", joined, own_rows[("flow", "slow+fast")]))
        if not rows:
            continue
        lines.append(f"against the {source}, ps")
        lines.append(f"{'mode':6} {'corner':10} {'flat setup':>11} {'own setup':>10} {'delta':>8} "
                     f"{'flat hold':>10} {'own hold':>9} {'delta':>8}")
        for mode, corner, figures, own in rows:
            lines.append(f"{mode:6} {corner:10} {figures['setup_wns_ps']:11.2f} {own['setup']:10.2f} "
                         f"{figures['setup_wns_ps'] - own['setup']:8.2f} {figures['hold_wns_ps']:10.2f} "
                         f"{own['hold']:9.2f} {figures['hold_wns_ps'] - own['hold']:8.2f}")
        lines.append("")
    if not lines:
        lines.append(f"no own timing of {level} matches these runs")
    if level == "cpa_top":
        lines.append("The top's own run times each partition by its Liberty view, so its figures leave out the paths "
                     "inside the partitions.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a level with its partitions' netlists and SPEF.")
    parser.add_argument("--level", default="cpa_top", choices=sorted(HIERARCHY))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift", "flow"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"], choices=sorted(CORNERS))
    parser.add_argument("--out", default=None, help="default build/flat/LEVEL")
    parser.add_argument("--inputs", default="auto", choices=["auto", "flow"],
                        help="auto prefers sign-off's export of a complete run, flow takes the flow's final results")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="replace a level's netlist, or leave it out with none")
    parser.add_argument("--spef", action="append", default=[], metavar="INSTANCE=PATH",
                        help="replace an instance's SPEF (top for the level itself), or leave it out with none")
    parser.add_argument("--revision", default="A0", choices=sorted(SIGNOFF_SUFFIX),
                        help="B0 takes build/b0, C0 build/c0/flow and D0 build/d0/flow, with that revision's sign-off runs and the SDC "
                             "files that its sign-off configurations name")
    parser.add_argument("--sdc-dir", default=None, help="read the mode SDC files from here, not constraints/")
    parser.add_argument("--require-met", action="store_true",
                        help="fail a session with negative setup or hold slack, or, in a revision whose transitions "
                             "are judged, a transition over its limit")
    parser.add_argument("--transition-limits", nargs=2, type=float, default=None, metavar=("SIGNAL", "CLOCK"),
                        help="transition limits in ps, default the revision's from the specification")
    parser.add_argument("--judge-transitions", action="store_true",
                        help="judge transitions with --require-met in any revision (always in C1)")
    parser.add_argument("--build", default=None, help="build folder to read, default build/ of this checkout")
    parser.add_argument("--unannotated-share", type=float, default=0.1, help="percent of drivers, default 0.1")
    parser.add_argument("--threads", type=int, default=1,
                        help="sta worker threads, default 1 (with the main thread, two cores)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()

    global REVISION, BUILD
    REVISION = args.revision
    if args.build:
        BUILD = Path(args.build).resolve()
    if args.transition_limits is None:
        args.transition_limits = list(TRANSITION_LIMITS[REVISION])
    judged = args.judge_transitions or REVISION in JUDGED_TRANSITIONS
    if not shutil.which("sta"):
        print("FLAT FAIL sta is not on PATH")
        return 1
    out = Path(args.out).resolve() if args.out else BUILD / "flat" / args.level
    runs = []
    for mode in args.modes:
        for corner in args.corners:
            runs.append(session(args, mode, corner, out / f"{mode}_{corner}"))

    lines = [f"flat timing of {args.level} {REVISION}, ps (negative slack fails only with --require-met)"]
    for note in sorted({note for run in runs for note in run["inputs"]}):
        lines.append(f"input {note}")
    lines.append("SRAM arcs come from typical-only views derated by 10%, so slack through an SRAM is an estimate.")
    lines.append(f"{'mode':6} {'corner':8} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
                 f"{'reg setup':>10} {'reg hold':>9} {'time':>6}")
    for run in runs:
        if run["figures"]:
            figures = run["figures"]
            lines.append(f"{run['mode']:6} {run['corner']:8} {figures['setup_wns_ps']:10.2f} {figures['tns_ps']:11.2f} "
                         f"{figures['hold_wns_ps']:9.2f} {figures['hold_tns_ps']:10.2f} "
                         f"{figures.get('internal_setup_ps', '-'):>10} {figures.get('internal_hold_ps', '-'):>9} "
                         f"{run['seconds']:5d}s")
        else:
            lines.append(f"{run['mode']:6} {run['corner']:8} FAILED: {'; '.join(run['errors'])}")
    lines.append("(reg: worst path between registers, SRAMs and clock gates, without port paths)")
    lines.append("")
    lines.append(f"worst transition, ps, and nets at nine tenths of the limit or above (limits {args.transition_limits[0]:g} "
                 f"signal, {args.transition_limits[1]:g} clock; {'judged' if judged else 'reported, not judged'})")
    lines.append(f"{'mode':6} {'corner':8} {'signal':>8} {'nets':>5} {'clock':>8} {'nets':>5}  worst signal pin")
    for run in runs:
        if run["figures"]:
            worst = {kind: run["transitions"][kind]["worst_ps"] for kind in ("signal", "clock")}
            cells = [f"{worst[kind]:8.2f}" if worst[kind] is not None else f"{'below':>8}" for kind in ("signal", "clock")]
            lines.append(f"{run['mode']:6} {run['corner']:8} {cells[0]} {run['watched_nets']['signal']:5d} {cells[1]} "
                         f"{run['watched_nets']['clock']:5d}  {run['transitions']['signal']['pin'] or '-'}")
    lines.append("(below: no pin at the watch level; the nets are listed as FLAT NET lines in each session's flat.log)")
    lines.append("")
    if HIERARCHY[args.level]:
        lines.append("worst slack through each partition's pins, ps (none: no constrained path)")
        lines.append(f"{'mode':6} {'corner':8} " + " ".join(f"{instance:>21}" for instance in HIERARCHY[args.level]))
        for run in runs:
            if run["figures"]:
                cells = [f"{run['boundary'].get(instance, {}).get('setup', '-'):>10} /"
                         f"{run['boundary'].get(instance, {}).get('hold', '-'):>9}" for instance in HIERARCHY[args.level]]
                lines.append(f"{run['mode']:6} {run['corner']:8} " + " ".join(cells))
        lines.append("(setup / hold)")
        lines.append("")
    lines.extend(compare(args.level, runs))
    summary = "\n".join(lines) + "\n"
    print(summary, end="")
    (out / "summary.txt").write_text(summary)
    (out / "summary.json").write_text(json.dumps(runs, indent=1) + "\n")

    failed = [run for run in runs if run["errors"]]
    if failed:
        print(f"FLAT FAIL {len(failed)} of {len(runs)} sessions could not be timed")
        return 1
    if args.require_met:
        missed = [(run, side) for run in runs for side in ("setup", "hold") if run["figures"][f"{side}_wns_ps"] < 0]
        for run, side in missed:
            print(f"FLAT FAIL {run['mode']} {run['corner']}: {side} WNS {run['figures'][f'{side}_wns_ps']:.2f} ps")
        over = []
        if judged:
            for run in runs:
                for kind in ("signal", "clock"):
                    found = run["transitions"][kind]
                    if found["worst_ps"] is not None and found["worst_ps"] > found["limit_ps"]:
                        over.append(run)
                        print(f"FLAT FAIL {run['mode']} {run['corner']}: {kind} transition {found['worst_ps']:.2f} ps "
                              f"at {found['pin']}, over {found['limit_ps']:g}")
        if missed or over:
            return 1
        print(f"FLAT MET {len(runs)} sessions without negative slack"
              + (", transitions within their limits" if judged else ""))
    print(f"FLAT DONE {len(runs)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
