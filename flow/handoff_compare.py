#!/usr/bin/env python3
"""The hand-off read-back's worst slacks against sign-off's, for every level, mode and corner of one revision.

The read-back (flow/handoff_check.tcl) prints the worst setup and hold slack of each level, mode and corner from
the hand-off files alone. Sign-off's slack check reports, per mode and corner, the worst setup and hold to
registers and to output ports apart; the read-back's worst is the smaller of the two. Both are compared to the
read-back's printed tenth of a picosecond. A read-back or a sign-off figure that is missing fails the comparison.
"""
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ["cpa_bank", "cpa_expander", "cpa_top"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
# The read-back prints one decimal of a picosecond; sign-off gives five significant digits of a nanosecond.
TOLERANCE_PS = 0.06
SLACK = re.compile(r"^(-?[0-9.]+) ns ")
LINE = re.compile(r"^handoff (\S+) (\S+) (\S+) setup (-?[0-9.]+) ps hold (-?[0-9.]+) ps$")


def signoff_worst(report, mode, corner):
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    worst = {}
    for kind, names in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
        values = []
        for name in names:
            text = items.get(f"{name}/{mode}/{corner}")
            if text is None:
                continue
            match = SLACK.match(text)
            if not match:
                raise ValueError(f"{name}/{mode}/{corner} not understood: {text}")
            values.append(float(match.group(1)) * 1000.0)
        if not values:
            raise ValueError(f"no {kind} item for {mode}/{corner}")
        worst[kind] = min(values)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision", choices=["A0", "B0", "C0", "C1", "D0"])
    parser.add_argument("--work", default="build/handoff-work", help="the hand-off's work folder")
    parser.add_argument("--signoff", default="build/signoff", help="the folder of the sign-off runs")
    args = parser.parse_args()

    failures = 0
    rows = 0
    equal_rows = 0
    print(f"# written by flow/handoff_compare.py: {args.revision} hand-off read-back against sign-off, ps")
    print(f"{'level':13} {'mode':5} {'corner':6} {'read-back setup':>15} {'sign-off':>9} {'read-back hold':>14} "
          f"{'sign-off':>9}  verdict")
    for level in LEVELS:
        name = level + ("" if args.revision == "A0" else "-" + args.revision.lower())
        report_path = Path(args.signoff) / name / "report.json"
        try:
            report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: sign-off report {report_path} not read: {error}")
            failures += 1
            continue
        for mode in MODES:
            for corner in CORNERS:
                log = Path(args.work) / args.revision / level / f"check_{mode}_{corner}.out"
                try:
                    lines = [LINE.match(line.strip()) for line in log.read_text().splitlines()
                             if line.startswith(f"handoff {level} {mode} {corner} ")]
                    if len(lines) != 1 or lines[0] is None:
                        raise ValueError(f"{len(lines)} read-back lines, or one not understood")
                    handoff = {"setup": float(lines[0].group(4)), "hold": float(lines[0].group(5))}
                    signoff = signoff_worst(report, mode, corner)
                except (OSError, ValueError, KeyError) as error:
                    print(f"FAIL {level} {mode} {corner}: {error}")
                    failures += 1
                    continue
                equal = all(abs(handoff[kind] - signoff[kind]) <= TOLERANCE_PS for kind in ("setup", "hold"))
                failures += not equal
                equal_rows += equal
                rows += 1
                print(f"{level:13} {mode:5} {corner:6} {handoff['setup']:15.1f} {signoff['setup']:9.3f} "
                      f"{handoff['hold']:14.1f} {signoff['hold']:9.3f}  {'equal' if equal else 'DIFFERENT'}")
    expected = len(LEVELS) * len(MODES) * len(CORNERS)
    if failures or rows != expected:
        print(f"handoff compare {args.revision}: FAIL, {equal_rows} of {expected} read-backs equal sign-off")
        sys.exit(1)
    print(f"handoff compare {args.revision}: {rows} of {expected} read-backs equal sign-off")


if __name__ == "__main__":
    main()
