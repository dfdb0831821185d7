#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import FIRST_COMPLETED, ThreadPoolExecutor, wait
from pathlib import Path
from threading import Lock

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build/signoff_all"
LEVELS = ["cpa_bank", "cpa_expander", "cpa_top"]
SHORT = {"cpa_bank": "bank", "cpa_expander": "expander", "cpa_top": "top"}
FLAT_SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]


# Steps report from their own threads, and print() can interleave two lines.
OUTPUT_LOCK = Lock()


def say(line):
    with OUTPUT_LOCK:
        sys.stdout.write(line + "\n")
        sys.stdout.flush()


def final_odb(level, revision="A0"):
    if revision in ("B0", "C1"):
        return f"build/{revision.lower()}/{level}/6_final.odb"
    if revision in ("C0", "D0"):
        return f"build/{revision.lower()}/flow/{level}/results/asap7/{level}/base/6_final.odb"
    return f"build/flow/{level}/results/asap7/{level}/base/6_final.odb"


# STEPS
class Step:
    count = 0

    def __init__(self, name, command, judge=None, needs=(), after=(), memory="light", minutes=None):
        self.name = name
        self.command = command
        self.judge = judge or (lambda step: (step.status == 0, f"exit {step.status}"))
        self.needs = list(needs)
        self.after = list(after)
        self.memory = memory
        self.minutes = minutes or DEFAULT_MINUTES[memory]
        self.rank = self.minutes
        self.slack = 0
        self.earliest = 0
        # A gated step waits for the steps in waits, then runs, or ends at once with the gate's reason (kept from
        # a release, or not needed). skipped says whether the estimates expect the latter.
        self.gate = None
        self.waits = []
        self.skipped = False
        self.label = None
        # A compare with a release: what it found (equal, differs, fail), and what a dry run takes it to find.
        self.released = None
        self.pretended = None
        self.real_in_dry_run = False
        Step.count += 1
        self.order = Step.count
        self.status = None
        self.seconds = 0.0
        self.verdict = None
        self.detail = "not run"

    @property
    def log(self):
        return OUT / "logs" / f"{self.name}.log"

    @property
    def planned(self):
        return 0 if self.skipped else self.minutes

    def run(self):
        start = time.monotonic()
        say(f"signoff-all: start {self.name}")
        # A step off the critical chain runs at a lower priority, which changes no result.
        nice = ["nice", "-n", str(NICE_OFF_CHAIN)] if self.slack > 0 else []
        with open(self.log, "w") as handle:
            handle.write(f"$ {' '.join(nice + [self.command])}\n")
            handle.flush()
            self.status = subprocess.run(nice + ["bash", "-o", "pipefail", "-c", self.command], cwd=ROOT, stdout=handle,
                                         stderr=subprocess.STDOUT).returncode
        self.seconds = time.monotonic() - start
        try:
            self.verdict, self.detail = self.judge(self)
        except Exception as error:  # a judge that can't read its inputs fails the step
            self.verdict, self.detail = False, f"result not understood: {error}"
        say(f"signoff-all: {'pass' if self.verdict else 'FAIL'} {self.name} after {self.seconds:.0f} s "
            f"({self.detail})")
        return self.verdict

    def pretend(self, minute):
        say(f"signoff-all: dry run {self.name} from minute {minute} for {self.minutes} ({self.rank} to the end, "
            f"slack {self.slack}{', niced' if self.slack > 0 else ''}): {self.command}")
        if self.real_in_dry_run:
            verdict = self.run()
            self.verdict = None
            self.detail += f" (dry run: minute {minute} to {minute + self.minutes})"
            return verdict
        self.status, self.detail = 0, f"not run (dry run: minute {minute} to {minute + self.minutes})"
        if self.pretended:
            self.released, self.label = self.pretended, {"equal": "SAME", "differs": "DIFF"}[self.pretended]
            self.detail += f", taken as {'equal' if self.pretended == 'equal' else 'differing'}"
        return True


# SCHEDULE
# A step starts once every step that it needs has passed and every step that it follows has ended, while the
# memory classes of the running steps stay within MEMORY_BUDGET. A step whose need failed is not run. Of the steps
# that may start, the one with the longest chain of minutes from its start to the end of the run goes first, the
# order of the list breaking ties. In the first run with C0 (fe1b10e), which started steps in list order, the A0
# and B0 sign-off, flat and release steps kept taking the freed memory, and the C0 expander's build, on which the
# C0 top and its sign-off wait, had not started after two and a half hours.
MEMORY_COST = {"build": 3, "signoff": 2, "flat": 1, "light": 0}
MEMORY_BUDGET = 10  # about 3 GB a unit: a routing flow takes 9 GB, a sign-off run 5 GB, a flat session 4 GB
# Minutes that a step takes unless it gives its own, by memory class. They only order the steps and choose which
# run at a lower priority: every step with slack on the estimates runs at nice NICE_OFF_CHAIN, so that the flows of
# the critical chain get the cores first. Thread counts are unchanged, and so are the results.
DEFAULT_MINUTES = {"build": 60, "signoff": 15, "flat": 5, "light": 1}
NICE_OFF_CHAIN = 10

# ESTIMATES
# A0 and B0 builds: run 056, where they shared the machine with two other builds, as they do here at nice 10. C0
# partitions: the stage times of the working build whose databases runs 054 and 055 measured and release 1.2
# rebuilt byte for byte (179 and 90 minutes). In run 056 the C0 bank took 221 minutes beside two builds, none of
# them niced, with its detailed routing keeping 4.7 of its 6 threads busy against 5.6 in the working build, and the
# C0 expander 102. C0 top: run 056 (52 minutes, with sign-off runs alone beside it). C1: estimates.
A0_BUILD_MINUTES = {"cpa_bank": 79, "cpa_expander": 44, "cpa_top": 42}
B0_BUILD_MINUTES = {"cpa_bank": 62, "cpa_expander": 19, "cpa_top": 37}
C0_BUILD_MINUTES = {"cpa_bank": 180, "cpa_expander": 90, "cpa_top": 52}
# C1: edits, masked routing, finishing and each partition's views, as run 058 built them (bank 9 minutes, top 7);
# the expander copies C0's files and writes its views.
C1_BUILD_MINUTES = {"cpa_bank": 12, "cpa_expander": 6, "cpa_top": 10}
# D0's expander took 120 minutes through the trim at six threads and its touch-up 26 more (run 060). The bank took
# 66 minutes from synthesis to its views and the top 79, each alone at twelve threads (run 063); the bank shares the
# machine with the expander here, so it counts a fifth more.
D0_BUILD_MINUTES = {"cpa_bank": 80, "cpa_expander": 146, "cpa_top": 80}
# Sign-off and release runs: run 056's C0 runs (bank 466 and 459 s, expander 274 and 310 s, top 829 and 901 s),
# with no more than one build beside them. A0's and B0's took up to 24 minutes for the top beside three builds.
SIGNOFF_MINUTES = {"cpa_bank": 8, "cpa_expander": 5, "cpa_top": 15}
# Flat sessions: run 056 took 4 to 6 minutes a session, and 9 to 10 for C0 in the functional mode.
FLAT_MINUTES = {"func": 10, "shift": 5}
HANDOFF_MINUTES = 10


def rank_steps(steps):
    """Each step's rank: its minutes plus the longest rank among the steps that need, follow or wait for it. Its
    slack: the minutes by which it may start later than it can without making the run longer, by the estimates. A
    step that the estimates expect to be skipped counts no minutes."""
    later = {name: [] for name in steps}
    for step in steps.values():
        for other in step.needs + step.after + step.waits:
            later[other].append(step.name)
    ranks = {}

    def rank(name):
        if name not in ranks:
            ranks[name] = steps[name].planned + max((rank(other) for other in later[name]), default=0)
        return ranks[name]

    earliest = {}

    def start(name):
        if name not in earliest:
            earliest[name] = max((start(other) + steps[other].planned
                                  for other in steps[name].needs + steps[name].after + steps[name].waits), default=0)
        return earliest[name]

    total = max(start(name) + rank(name) for name in steps)
    for name, step in steps.items():
        step.rank = rank(name)
        step.earliest = start(name)
        step.slack = total - start(name) - step.rank
    return later


def critical_chain(steps, later):
    """The steps without slack from the start of the run to its end, by the estimates."""
    chain = [min((step for step in steps.values() if step.earliest == 0 and step.slack == 0),
                 key=lambda step: (-step.rank, step.order))]
    while True:
        step = chain[-1]
        following = [steps[name] for name in later[step.name] if steps[name].slack == 0
                     and steps[name].earliest == step.earliest + step.planned]
        if not following:
            return chain
        chain.append(min(following, key=lambda other: (-other.rank, other.order)))


def drop_failed(pending, steps):
    for name in list(pending):
        failed = [need for need in pending[name].needs if steps[need].verdict is False]
        if failed:
            pending[name].verdict, pending[name].detail = False, f"not run: {failed[0]} did not pass"
            del pending[name]


def is_ready(step, steps):
    return all(steps[need].verdict for need in step.needs) and \
        all(steps[other].verdict is not None for other in step.after)


def settle_gates(pending, steps, minute=None):
    """Ends every ready step whose gate skips it, with the gate's reason, and returns whether any gate changed what
    the estimates expected."""
    surprised = False
    settled = True
    while settled:
        settled = False
        for name in sorted(pending, key=lambda name: steps[name].order):
            step = steps[name]
            if step.gate is None or not is_ready(step, steps):
                continue
            decision = step.gate()
            if decision is None:
                continue
            surprised = surprised or step.skipped != (decision is not True)
            step.skipped = decision is not True
            if decision is True:
                continue
            del pending[name]
            step.verdict, step.status, step.detail = True, 0, decision
            step.label = "KEPT" if decision.startswith("kept") else "SKIP"
            settled = True
            say(f"signoff-all: {step.label.lower()} {name}{f' at minute {minute}' if minute is not None else ''} "
                f"({decision})")
    return surprised


def startable(pending, steps, used, busy):
    """The steps to start now, highest rank first, and the memory used once they run."""
    chosen = []
    for name in sorted(pending, key=lambda name: (-steps[name].rank, steps[name].order)):
        step = steps[name]
        ready = is_ready(step, steps) and (step.gate is None or step.gate() is True)
        cost = MEMORY_COST[step.memory]
        if ready and (used + cost <= MEMORY_BUDGET or not (busy or chosen)):
            chosen.append(step)
            used += cost
    return chosen, used


def run_schedule(steps):
    rank_steps(steps)
    pending = dict(steps)
    running = {}
    used = 0
    with ThreadPoolExecutor(max_workers=len(steps)) as pool:
        while pending or running:
            drop_failed(pending, steps)
            # A compare that finds a difference puts its revision's sign-off runs back on the estimates.
            if settle_gates(pending, steps):
                rank_steps(steps)
            chosen, used = startable(pending, steps, used, bool(running))
            for step in chosen:
                del pending[step.name]
                running[pool.submit(step.run)] = step
            if not running:
                if pending and not chosen:
                    for step in pending.values():
                        step.verdict, step.detail = False, "not run: its needs never passed"
                    pending.clear()
                continue
            done, _ = wait(list(running), return_when=FIRST_COMPLETED)
            for future in done:
                used -= MEMORY_COST[running.pop(future).memory]


def simulate_schedule(steps):
    """A dry run: the same choices as run_schedule, with each step passing after its minutes, or with its own
    verdict for a step that a dry run runs. Returns the minutes of the whole run."""
    rank_steps(steps)
    pending = dict(steps)
    running = []
    used = minute = 0
    while pending:
        drop_failed(pending, steps)
        if settle_gates(pending, steps, minute):
            rank_steps(steps)
        if not pending:
            break
        chosen, used = startable(pending, steps, used, bool(running))
        for step in chosen:
            del pending[step.name]
            verdict = step.pretend(minute)
            running.append((minute + step.minutes, step.order, step, verdict))
        if not running:
            break
        running.sort(key=lambda entry: entry[:2])
        minute, _, step, verdict = running.pop(0)
        used -= MEMORY_COST[step.memory]
        step.verdict = verdict
    return max([minute] + [end for end, _, _, _ in running])


# JUDGES
def signoff_judge(name):
    def judge(step):
        lines = step.log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
        if not verdicts:
            return False, "no verdict line"
        report = ROOT / "build/signoff" / name / "report.json"
        figures = json.loads(report.read_text()).get("figures", {}) if report.exists() else {}
        keys = [key for key in figures if re.fullmatch(r"(setup|hold)_slack_\w+_(SS|TT|FF)_ns", key)]
        worst = {side: min((figures[key] for key in keys if key.startswith(side)), default=None)
                 for side in ("setup", "hold")}
        extra = ", ".join(f"{side} {value * 1000:+.1f} ps" for side, value in worst.items() if value is not None)
        verdict = verdicts[-1]
        return verdict.startswith("SIGNOFF PASS") and step.status == 0, verdict + (f"; worst {extra}" if extra else "")
    return judge


def marker_judge(pass_pattern, fail_pattern=None):
    def judge(step):
        text = step.log.read_text(errors="replace")
        passes = re.findall(pass_pattern, text, re.M)
        fails = re.findall(fail_pattern, text, re.M) if fail_pattern else []
        summary = f"{len(passes)} passed" + (f", {len(fails)} failed" if fail_pattern else "")
        return step.status == 0 and passes and not fails, summary
    return judge


def targets_judge(step):
    text = step.log.read_text(errors="replace")
    rows = re.findall(r"^TARGET (PASS|FAIL) (\S+)", text, re.M)
    failed = [name for verdict, name in rows if verdict == "FAIL"]
    if not rows:
        return False, "no target line"
    detail = f"{len(rows) - len(failed)} of {len(rows)} targets met" + (f", missed {' '.join(failed)}" if failed else "")
    return step.status == 0 and not failed, detail


def census_judge(step):
    counts = dict(re.findall(r"^origin (\w+)\s+(\d+)$", step.log.read_text(errors="replace"), re.M))
    if step.status != 0 or "standard" not in counts:
        return False, "no census"
    return True, " ".join(f"{key} {value}" for key, value in counts.items())


def flat_judge(mode, corner, folder):
    def judge(step):
        summary = ROOT / "build/flat" / folder / "summary.json"
        runs = json.loads(summary.read_text())
        figures = runs[0]["figures"] if len(runs) == 1 else None
        if not figures:
            return False, "session not timed"
        detail = f"setup {figures['setup_wns_ps']:+.1f} ps, hold {figures['hold_wns_ps']:+.1f} ps"
        return step.status == 0 and figures["setup_wns_ps"] >= 0 and figures["hold_wns_ps"] >= 0, detail
    return judge


def released_judge(step):
    lines = re.findall(r"^RELEASED (EQUAL|DIFFERENT|FAIL) (\S+): (.*)$", step.log.read_text(errors="replace"), re.M)
    if not lines or step.status not in (0, 1, 2):
        step.released, step.label = "fail", "FAIL"
        return False, f"no compare verdict (exit {step.status})"
    verdict, _, detail = lines[-1]
    step.released = {"EQUAL": "equal", "DIFFERENT": "differs"}.get(verdict, "fail")
    step.label = {"equal": "SAME", "differs": "DIFF", "fail": "FAIL"}[step.released]
    expected = {"equal": 0, "differs": 1, "fail": 2}[step.released]
    if step.released == "fail":
        missing = re.findall(r"^RELEASED MISSING \S+: (.*)$", step.log.read_text(errors="replace"), re.M)
        return False, f"{detail}{'; ' + missing[0] if missing else ''}; its revision is signed off in this run"
    if step.released == "differs":
        detail += "; its revision is signed off in this run"
    return step.status == expected, detail


def export_judge(name):
    def judge(step):
        folder = ROOT / "build/signoff" / name
        wanted = [folder / "layout/final.v"] + [folder / f"parasitics/{corner}.spef" for corner in ("SS", "TT", "FF")]
        lacking = [str(path.relative_to(ROOT)) for path in wanted if not path.is_file()]
        if lacking:
            return False, f"no export for flat timing: {', '.join(lacking)} missing"
        return step.status == 0, "final netlist and SS, TT and FF parasitics for flat timing"
    return judge


def handoff_judge(revision):
    def judge(step):
        sums = ROOT / "build/handoff" / revision / "SHA256SUMS"
        if not sums.is_file():
            return False, f"no {sums.relative_to(ROOT)}"
        files = len(sums.read_text().splitlines())
        return step.status == 0, f"{files} files with their checksums, each level read back"
    return judge


def revision_gate(steps, compares, kept):
    """A sign-off or release run of a released revision (kept given): run once any compare of the revision finds a
    difference or fails, kept once all three find their level equal. An export (kept None): the reverse."""
    def gate():
        ended = [steps[name] for name in compares if steps[name].verdict is not None]
        if any(step.released != "equal" for step in ended):
            return True if kept else "not needed: the revision's sign-off runs write their exports"
        if len(ended) < len(compares):
            return None
        return kept or True
    return gate


# PLAN
def main():
    global OUT
    parser = argparse.ArgumentParser(description="Rebuild every level to GDS and sign it off, with the own checks.")
    parser.add_argument("--record", action="store_true", help="pass --record to each sign-off run")
    parser.add_argument("--release", action="store_true",
                        help="add a --release run of each level, and the hand-off of each revision")
    parser.add_argument("--b0", action="store_true", help="build and sign off the B0 stepping too")
    parser.add_argument("--c0", action="store_true",
                        help="build and sign off the C0 stepping too, and B0 with it, which C0 is compared against")
    parser.add_argument("--c1", action="store_true",
                        help="build and sign off the C1 stepping too, a metal ECO on C0, with C0 and B0")
    parser.add_argument("--d0", action="store_true",
                        help="the D0 stepping alone, which this checkout builds from its RTL, in place of A0 to C1")
    parser.add_argument("--keep-released", metavar="MANIFEST",
                        help="compare each A0, B0 and C0 level with the release that MANIFEST records once it is "
                             "built, and keep that release's sign-off of a revision whose three levels are equal")
    parser.add_argument("--dry-run", action="store_true", help="print the steps in the order they would start")
    parser.add_argument("--assume-differ", action="store_true",
                        help="dry run: take every compare with the release as finding a difference")
    parser.add_argument("--compare-build", metavar="FOLDER",
                        help="dry run: run the compares for real on FOLDER in place of build/")
    parser.add_argument("--compare-checkout", metavar="FOLDER",
                        help="dry run: compare the committed files of FOLDER in place of this checkout's")
    parser.add_argument("--out", metavar="FOLDER", help="summary and logs, default build/signoff_all")
    args = parser.parse_args()
    if args.out:
        OUT = Path(args.out).resolve()

    if args.d0 and (args.b0 or args.c0 or args.c1 or args.keep_released):
        print("signoff-all: FAIL --d0 builds D0 alone; A0 to C1 are rebuilt at their own commits")
        return 1
    # C1 is an ECO on C0's routed databases, and C0 keeps B0's outline, pins and grid: both its sign-off runs
    # ([frozen] start) and its frozen compares read B0's final databases. A run from a clean build folder must
    # therefore build C0 for C1, and B0 for C0.
    if args.c1 and not args.c0:
        print("signoff-all: --c1 adds the C0 steps, since C1 is an ECO on C0's final databases")
        args.c0 = True
    if args.c0 and not args.b0:
        print("signoff-all: --c0 adds the B0 steps, since C0 is compared against B0's final databases")
        args.b0 = True
    testing = args.compare_build or args.compare_checkout or args.assume_differ
    if testing and not (args.dry_run and args.keep_released):
        print("signoff-all: FAIL --compare-build, --compare-checkout and --assume-differ serve a dry run with "
              "--keep-released")
        return 1

    released = None
    if args.keep_released:
        try:
            first = Path(args.keep_released).read_text().splitlines()[0]
        except (OSError, IndexError) as error:
            print(f"signoff-all: FAIL the manifest {args.keep_released} can't be read ({error})")
            return 1
        match = re.search(r"build folder of run (\S+) \(release ([^)]+)\)", first)
        if not match:
            print(f"signoff-all: FAIL {args.keep_released} names no run and release on its first line")
            return 1
        released = f"run {match.group(1)} (release {match.group(2)})"

    if not args.dry_run:
        leftovers = [path for path in ("build/flow", "build/b0", "build/c0", "build/c1", "build/d0", "build/signoff",
                                       "build/flat", "build/scan")
                     if (ROOT / path).exists() and any((ROOT / path).iterdir())]
        if leftovers:
            print(f"signoff-all: FAIL the build folder is not empty ({', '.join(leftovers)})")
            return 1
        for tool in ("make", "openroad", "sta", "signoff", "iverilog", "python3"):
            if not shutil.which(tool):
                print(f"signoff-all: FAIL {tool} is not on PATH")
                return 1
    (OUT / "logs").mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    # Sign-off refuses --record with --release, since the release bars compare the figures with the record. The
    # release bars are therefore a run of their own for each level, after its sign-off run, into
    # build/signoff/release/NAME so that the sign-off exports stay.
    flags = " --record" if args.record else ""
    steps = {}
    revisions = ["D0"] if args.d0 else ["A0"] + [revision for revision, wanted in (("B0", args.b0), ("C0", args.c0),
                                                                                 ("C1", args.c1)) if wanted]

    def add(step):
        steps[step.name] = step
        return step

    # A0
    add(Step("stage_hashes", "make hooks-check", marker_judge(r"^HOOKS PASS \d+ hooked", r"^HOOKS FAIL")))
    if not args.d0:
        add(Step("xreset", "make xreset", marker_judge(r"^PASS xreset", r"^FAIL ")))
        for level in LEVELS[:2]:
            add(Step(f"build_{SHORT[level]}", f"make {SHORT[level]}-views", memory="build",
                     minutes=A0_BUILD_MINUTES[level]))
        # The top's build makes the partitions' views first, in the same step, so that no other step takes the memory
        # that the top's build needs while the views are written.
        add(Step("build_top", "make partition-views && make top-final", needs=["build_bank", "build_expander"],
                 memory="build", minutes=A0_BUILD_MINUTES["cpa_top"]))
        for level in LEVELS:
            short = SHORT[level]
            build = f"build_{short}"
            # The top's levels check reads the partitions' sign-off reports.
            add(Step(f"signoff_{short}", f"signoff run signoff/{level}.toml{flags}", signoff_judge(level),
                     needs=[build] + (["signoff_bank", "signoff_expander"] if level == "cpa_top" else []),
                     memory="signoff", minutes=SIGNOFF_MINUTES[level]))
            add(Step(f"targets_{short}", f"make targets-check LEVEL={level} ODB={final_odb(level)}", targets_judge,
                     needs=[build]))
            add(Step(f"census_{short}", f"CENSUS_ODB={final_odb(level)} openroad -exit -no_init -no_splash "
                     "flow/report_origin.tcl", census_judge, needs=[build]))
        add(Step("scan_flush_partitions",
                 f"make scan-flush BANK_SCAN_ODB={final_odb('cpa_bank')} EXPANDER_SCAN_ODB={final_odb('cpa_expander')}",
                 marker_judge(r"^PASS cpa_(bank|expander) chain", r"^FAIL "), needs=["build_bank", "build_expander"]))
        add(Step("scan_flush_top",
                 "mkdir -p build/scan/cpa_top && "
                 f"ODB={final_odb('cpa_top')} NETLIST=build/scan/cpa_top/top.v "
                 "openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl && "
                 "make scan-flush-top TOP_SCAN_NETLISTS='build/scan/cpa_top/top.v build/scan/cpa_bank/netlist.v "
                 "build/scan/cpa_expander/netlist.v'",
                 marker_judge(r"^PASS cpa_top chain", r"^FAIL "), needs=["build_top", "scan_flush_partitions"]))
        # Flat timing reads each level's sign-off export, and runs after those runs whatever their verdict.
        for mode, corner in FLAT_SESSIONS:
            add(Step(f"flat_{mode}_{corner}",
                     f"python3 flow/flat_timing.py --modes {mode} --corners {corner} --require-met "
                     f"--out build/flat/signoff_{mode}_{corner}",
                     flat_judge(mode, corner, f"signoff_{mode}_{corner}"),
                     needs=["build_top"], after=[f"signoff_{SHORT[level]}" for level in LEVELS], memory="flat",
                     minutes=FLAT_MINUTES[mode]))
        if args.release:
            for level in LEVELS:
                add(Step(f"release_{SHORT[level]}", f"signoff run signoff/{level}.toml --release "
                         f"--out build/signoff/release/{level}", signoff_judge(f"release/{level}"),
                         needs=[f"signoff_{SHORT[level]}"] + (["signoff_bank", "signoff_expander"]
                                                              if level == "cpa_top" else []),
                         memory="signoff", minutes=SIGNOFF_MINUTES[level]))

    # Scan flush, flat timing and release runs of a stepping (B0, C0, C1), once its three levels are built.
    def add_stepping_steps(revision):
        name = revision.lower()
        scan = f"build/scan/{name}"
        add(Step(f"{name}_scan_flush",
                 f"mkdir -p {scan} && "
                 + " && ".join(f"ODB={final_odb(level, revision)} NETLIST={scan}/{level}.v "
                               "openroad -exit -no_init -no_splash tb/scan/write_netlist.tcl" for level in LEVELS)
                 + f" && tb/scan/scan_flush.sh cpa_bank {scan}/cpa_bank {scan}/cpa_bank.v"
                 + f" && tb/scan/scan_flush.sh cpa_expander {scan}/cpa_expander {scan}/cpa_expander.v"
                 + f" && tb/scan/scan_flush.sh cpa_top {scan}/cpa_top {scan}/cpa_top.v "
                   f"{scan}/cpa_bank.v {scan}/cpa_expander.v",
                 marker_judge(r"^PASS cpa_\w+ chain", r"^FAIL "), needs=[f"{name}_build_{SHORT[level]}" for level in LEVELS]))
        for mode, corner in FLAT_SESSIONS:
            add(Step(f"{name}_flat_{mode}_{corner}",
                     f"python3 flow/flat_timing.py --revision {revision} --modes {mode} --corners {corner} "
                     f"--require-met --out build/flat/{name}_{mode}_{corner}",
                     flat_judge(mode, corner, f"{name}_{mode}_{corner}"),
                     needs=[f"{name}_build_top"], after=[f"{name}_signoff_{SHORT[level]}" for level in LEVELS],
                     memory="flat", minutes=FLAT_MINUTES[mode]))
        if args.release:
            for level in LEVELS:
                short = SHORT[level]
                add(Step(f"{name}_release_{short}", f"signoff run signoff/{level}_{name}.toml --release "
                         f"--out build/signoff/release/{level}-{name}", signoff_judge(f"release/{level}-{name}"),
                         needs=[f"{name}_signoff_{short}"] + ([f"{name}_signoff_bank", f"{name}_signoff_expander"]
                                                             if level == "cpa_top" else []),
                         memory="signoff", minutes=SIGNOFF_MINUTES[level]))

    # Builds from synthesis (C0, D0) into build/REV/flow: the four-state reset simulation of the fine-gate RTL, the
    # partitions, then the top, which makes the partition views and checks every partition stage on its way, so
    # that no two make runs ever work on one stage; then each level's sign-off run and own checks. signoff_needs
    # are further steps that the sign-off runs read (C0's [frozen] start is B0's final database).
    def add_from_synthesis(revision, signoff_needs):
        name = revision.lower()
        minutes = {"C0": C0_BUILD_MINUTES, "D0": D0_BUILD_MINUTES}[revision]
        add(Step(f"{name}_xreset", "make xreset-c0", marker_judge(r"^PASS xreset", r"^FAIL ")))
        for level in LEVELS[:2]:
            add(Step(f"{name}_build_{SHORT[level]}", f"make {name}-{SHORT[level]}", memory="build",
                     minutes=minutes[level]))
        add(Step(f"{name}_build_top", f"make {name}-stage-partition-views && make {name}-top",
                 needs=[f"{name}_build_bank", f"{name}_build_expander"], memory="build", minutes=minutes["cpa_top"]))
        for index, level in enumerate(LEVELS):
            short = SHORT[level]
            build = f"{name}_build_{short}"
            odb = final_odb(level, revision)
            add(Step(f"{name}_signoff_{short}", f"signoff run signoff/{level}_{name}.toml{flags}",
                     signoff_judge(f"{level}-{name}"),
                     needs=[build] + signoff_needs[index:index + 1]
                     + ([f"{name}_signoff_bank", f"{name}_signoff_expander"] if level == "cpa_top" else []),
                     memory="signoff", minutes=SIGNOFF_MINUTES[level]))
            # With FLOW_BUILD the first placement (START_ODB) is the level's own, and the stepping reports the
            # starting utilization only, since the outline is B0's.
            add(Step(f"{name}_targets_{short}", f"make targets-check LEVEL={level} ODB={odb} "
                     f"STEPPING={revision} FLOW_BUILD=build/{name}/flow", targets_judge, needs=[build]))
            add(Step(f"{name}_census_{short}", f"CENSUS_ODB={odb} openroad -exit -no_init -no_splash "
                     "flow/report_origin.tcl", census_judge, needs=[build]))
            add(Step(f"{name}_spares_{short}", f"make {name}-stage-spares-check LEVEL={level} ODB={odb}",
                     marker_judge(r"^SPARES PASS", r"^SPARES FAIL"), needs=[build]))

    # B0
    # The timing ECO on each level's A0 database starts as soon as that database is built: the partitions beside
    # the A0 top, and the top once the A0 top and the partitions' B0 views are in.
    if args.b0:
        add(Step("b0_liberty", "make build/b0/liberty/liberty.done"))
        for level in LEVELS:
            short = SHORT[level]
            needs = ["b0_liberty", f"build_{short}"] + (["b0_build_bank", "b0_build_expander"]
                                                        if level == "cpa_top" else [])
            add(Step(f"b0_build_{short}", f"make b0-{short}", needs=needs, memory="build",
                     minutes=B0_BUILD_MINUTES[level]))
        for level in LEVELS:
            short = SHORT[level]
            b0_build = f"b0_build_{short}"
            add(Step(f"b0_signoff_{short}", f"signoff run signoff/{level}_b0.toml{flags}",
                     signoff_judge(f"{level}-b0"),
                     needs=[b0_build] + (["b0_signoff_bank", "b0_signoff_expander"] if level == "cpa_top" else []),
                     memory="signoff", minutes=SIGNOFF_MINUTES[level]))
            # The compare runs without make, whose stage hashes the B0 builds beside it may be writing.
            add(Step(f"b0_frozen_{short}", f"START_ODB={final_odb(level)} END_ODB={final_odb(level, 'B0')} "
                     "openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl",
                     marker_judge(r"^FROZEN: macros, special nets and supply pins unchanged", r"^FROZEN (FAIL|: \d+ differences)"),
                     needs=[b0_build]))
            add(Step(f"b0_targets_{short}", f"make targets-check LEVEL={level} ODB={final_odb(level, 'B0')}",
                     targets_judge, needs=[b0_build]))
        add_stepping_steps("B0")

    # C0
    # C0 is built from synthesis into build/c0/flow and needs neither A0 nor B0 to build. c0-top makes the partition
    # views and checks every partition stage on its way, so it starts only after both partitions and their views
    # are built, and no two make runs ever work on one stage. Sign-off and the frozen compares read B0's final
    # database of the level as the start.
    if args.c0:
        add_from_synthesis("C0", [f"b0_build_{SHORT[level]}" for level in LEVELS])
        for level in LEVELS:
            short = SHORT[level]
            add(Step(f"c0_frozen_{short}", f"GRID=placed START_ODB={final_odb(level, 'B0')} "
                     f"END_ODB={final_odb(level, 'C0')} openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl",
                     marker_judge(r"^FROZEN: macros(, special nets)? and supply pins unchanged",
                                  r"^FROZEN (FAIL|: \d+ differences)"),
                     needs=[f"c0_build_{short}", f"b0_build_{short}"]))
        add_stepping_steps("C0")

    # C1
    # A metal ECO on C0's routed databases into build/c1: each partition's on its C0 partition, with the views,
    # and the top's on the C0 top over the C1 partitions' views. Its sign-off starts from C0's databases ([frozen]
    # start), and so do its frozen compares, which hold the whole grid, since a metal ECO leaves it as it is. Its
    # first placement is C0's, and so is its outline.
    # C1 keeps C0's RTL, whose four-state reset simulation is C0's step.
    if args.c1:
        for level in LEVELS:
            short = SHORT[level]
            add(Step(f"c1_build_{short}", f"make c1-{short}",
                     needs=[f"c0_build_{short}"] + (["c1_build_bank", "c1_build_expander"]
                                                    if level == "cpa_top" else []),
                     memory="build", minutes=C1_BUILD_MINUTES[level]))
        for level in LEVELS:
            short = SHORT[level]
            c1_build = f"c1_build_{short}"
            add(Step(f"c1_signoff_{short}", f"signoff run signoff/{level}_c1.toml{flags}",
                     signoff_judge(f"{level}-c1"),
                     needs=[c1_build] + (["c1_signoff_bank", "c1_signoff_expander"] if level == "cpa_top" else []),
                     memory="signoff", minutes=SIGNOFF_MINUTES[level]))
            add(Step(f"c1_frozen_{short}", f"START_ODB={final_odb(level, 'C0')} END_ODB={final_odb(level, 'C1')} "
                     "openroad -exit -no_init -no_splash flow/b0/compare_frozen.tcl",
                     marker_judge(r"^FROZEN: macros, special nets and supply pins unchanged",
                                  r"^FROZEN (FAIL|: \d+ differences)"),
                     needs=[c1_build]))
            add(Step(f"c1_targets_{short}", f"make targets-check LEVEL={level} ODB={final_odb(level, 'C1')} "
                     "STEPPING=C1 FLOW_BUILD=build/c0/flow", targets_judge, needs=[c1_build]))
            add(Step(f"c1_census_{short}", f"CENSUS_ODB={final_odb(level, 'C1')} openroad -exit -no_init -no_splash "
                     "flow/report_origin.tcl", census_judge, needs=[c1_build]))
            # The spares in use and those left, against flow/c1/LEVEL.spares where the level has edits.
            add(Step(f"c1_spares_{short}", f"make c1-spares-check LEVEL={level}",
                     marker_judge(r"^SPARES PASS", r"^SPARES FAIL"), needs=[c1_build]))
        add_stepping_steps("C1")

    # D0
    # The current RTL built from synthesis into build/d0/flow by C0's rules. It needs no other stepping: its pins
    # come from C0's committed lists and its constraints from the committed files. d0-top makes the partition views
    # and checks every partition stage on its way, so it starts only after both partitions are built. The
    # regression runs check the RTL's mends at the unit's ports.
    if args.d0:
        add(Step("d0_regress", "make regress UNIT_BUILD=build/unit"))
        add_from_synthesis("D0", [])
        add_stepping_steps("D0")

    # HAND-OFF
    # Each revision's hand-off files once its three levels are built. The revisions share the patched kit
    # libraries, which one step makes first, so that no two make runs write them at once. A revision that may keep
    # a release's sign-off keeps that release's hand-off too, whose read-back compares with sign-off runs.
    if args.release:
        add(Step("handoff_liberty", "make build/handoff-work/liberty.done"))
        for revision in revisions:
            if args.keep_released and revision != "C1":
                continue
            prefix = "" if revision == "A0" else revision.lower() + "_"
            add(Step(f"{prefix}handoff", f"make handoff REVISION={revision}", handoff_judge(revision),
                     needs=["handoff_liberty", f"{prefix}build_top"], memory="flat", minutes=HANDOFF_MINUTES))

    # RELEASED REVISIONS
    # With a manifest, each A0, B0 and C0 level is compared with the release once it is built. A revision whose
    # three levels are all equal keeps the release's sign-off and release runs, and any difference signs off the
    # whole revision in this run: the top's sign-off reads its partitions' runs (levels), so a kept top needs
    # kept partitions, and a top signed off anew needs its partitions' runs on this build's GDS, whose dates differ
    # from the release's. Flat timing of a kept revision reads the netlist and parasitics that sign-off exports,
    # from a run of the parasitics check alone, and is not run without them, since it would time the flow's own
    # extraction instead. A revision's own checks run whether it is kept or not.
    kept_revisions = [revision for revision in revisions if revision != "C1"] if args.keep_released else []
    record = OUT / "record-at-start.csv"
    for revision in kept_revisions:
        prefix = "" if revision == "A0" else revision.lower() + "_"
        start = {"A0": None, "B0": "", "C0": "b0_"}[revision]
        compares = []
        for level in LEVELS:
            short = SHORT[level]
            command = (f"python3 flow/release_manifest.py compare {args.keep_released} --level {level} "
                       f"--revision {revision} --record {record}"
                       + (f" --build {args.compare_build}" if args.compare_build else "")
                       + (f" --checkout {args.compare_checkout}" if args.compare_checkout else ""))
            needs = [f"{prefix}build_{short}"] + ([f"{start}build_{short}"] if start is not None else [])
            compare = add(Step(f"{prefix}compare_{short}", command, released_judge, needs=needs, minutes=1))
            compare.real_in_dry_run = bool(args.compare_build)
            compare.pretended = "differs" if args.assume_differ else "equal"
            compares.append(compare.name)
        kept = (f"kept from {released}: bank, expander and top rebuilt, their databases, netlists, GDS and "
                f"sign-off inputs equal ({', '.join(compares)})")
        for level in LEVELS:
            short = SHORT[level]
            name = level + ("" if revision == "A0" else "-" + revision.lower())
            export = add(Step(f"{prefix}export_{short}",
                              f"signoff run signoff/{level}{'' if revision == 'A0' else '_' + revision.lower()}.toml "
                              f"--only parasitics --out build/signoff/{name}", export_judge(name),
                              needs=[f"{prefix}build_{short}"], memory="flat", minutes=1))
            for mode, corner in FLAT_SESSIONS:
                steps[f"{prefix}flat_{mode}_{corner}"].needs.append(export.name)
            gated = [export] + [steps[f"{prefix}{kind}_{short}"] for kind in ("signoff", "release")
                                if f"{prefix}{kind}_{short}" in steps]
            for step in gated:
                step.waits = list(compares)
                step.gate = revision_gate(steps, compares, kept if step is not export else None)
                step.skipped = args.assume_differ if step is export else not args.assume_differ

    if args.keep_released:
        source = Path(args.compare_checkout or ROOT) / "runs/signoff.csv"
        if source.is_file():
            shutil.copyfile(source, record)
        elif record.exists():
            record.unlink()

    minutes = simulate_schedule(steps) if args.dry_run else run_schedule(steps)

    # SUMMARY
    lines = [f"make signoff: {len(steps)} checks, {time.monotonic() - started:.0f} s, "
             f"NUM_CORES {os.environ.get('NUM_CORES', '6')} for each flow"]

    def label(step):
        if step.verdict and step.label in ("KEPT", "SKIP", "SAME", "DIFF"):
            return step.label
        return "PASS" if step.verdict else "FAIL"

    def revision_lines():
        found = []
        for revision in revisions:
            prefix = "" if revision == "A0" else revision.lower() + "_"
            signoffs = [steps[f"{prefix}signoff_{SHORT[level]}"] for level in LEVELS]
            compares = [steps[f"{prefix}compare_{SHORT[level]}"] for level in LEVELS] \
                if revision in kept_revisions else []
            if compares and all(step.label == "KEPT" for step in signoffs):
                found.append(f"REVISION {revision} kept from {released}: rebuilt from this checkout and compared "
                             f"equal at every level, its sign-off and release runs not repeated")
            elif compares:
                differs = [f"{step.name}: {step.detail}" for step in compares if step.released != "equal"]
                found.append(f"REVISION {revision} signed off in this run, its levels rebuilt and compared with "
                             f"{released}: {'; '.join(differs) or 'no compare ended'}")
            else:
                found.append(f"REVISION {revision} signed off in this run")
        return found

    # A dry run checks nothing, so it reports no verdict and never exits as a pass.
    if args.dry_run:
        for step in steps.values():
            lines.append(f"DRY  {step.name:24} {step.label + ' ' if step.label else ''}{step.detail}")
        lines += revision_lines()
        later = rank_steps(steps)
        chain = critical_chain(steps, later)
        lines.append(f"critical chain, {sum(step.planned for step in chain)} minutes by the estimates: "
                     + ", ".join(f"{step.name} {step.planned}" for step in chain))
        lines.append(f"SIGNOFF-ALL NOT RUN: dry run of {len(steps)} steps, about {minutes} minutes by their estimates")
        print("\n".join(lines))
        return 2
    for step in steps.values():
        lines.append(f"{label(step)} {step.name:24} {step.detail} ({step.seconds:.0f} s)")
    failed = [step for step in steps.values() if not step.verdict]
    kept = [step for step in steps.values() if step.label == "KEPT" and step.verdict]
    lines += revision_lines()
    lines.append(f"SIGNOFF-ALL {'FAIL' if failed else 'PASS'}: {len(steps) - len(failed)} of {len(steps)} passed"
                 + (f", {len(kept)} of them kept from {released}" if kept else ""))
    text = "\n".join(lines) + "\n"
    (OUT / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
