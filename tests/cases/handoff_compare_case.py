#!/usr/bin/env python3
"""Writes a synthetic A0 read-back and sign-off report set for flow/handoff_compare.py's bad inputs: the read-back
lines of every level, mode and corner, and sign-off slack items that agree with them, or, with --spoil, one hold
figure 0.2 ps apart, or, with --drop, one read-back line missing."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("folder")
parser.add_argument("--spoil", action="store_true")
parser.add_argument("--drop", action="store_true")
args = parser.parse_args()

for number, level in enumerate(["cpa_bank", "cpa_expander", "cpa_top"]):
    items = []
    for mode in ["func", "shift"]:
        for step, corner in enumerate(["SS", "TT", "FF"]):
            setup = 0.0161 + 0.1 * step + 0.01 * number + (6.0 if mode == "shift" else 0.0)
            hold = 0.0206 - 0.005 * step
            items += [{"name": f"setup/{mode}/{corner}", "status": "pass", "text": f"{setup:.5g} ns (at least 0), a to b"},
                      {"name": f"output_setup/{mode}/{corner}", "status": "pass",
                       "text": f"{setup + 0.04:.5g} ns (at least 0), a to c"},
                      {"name": f"hold/{mode}/{corner}", "status": "pass", "text": f"{hold + 0.01:.5g} ns (at least 0), a to d"},
                      {"name": f"output_hold/{mode}/{corner}", "status": "pass", "text": f"{hold:.5g} ns (at least 0), a to e"}]
            folder = Path(args.folder) / "work/A0" / level
            folder.mkdir(parents=True, exist_ok=True)
            shown_hold = hold * 1000 + (0.2 if args.spoil and level == "cpa_top" and mode == "shift" and corner == "FF" else 0)
            line = f"handoff {level} {mode} {corner} setup {setup * 1000:.1f} ps hold {shown_hold:.1f} ps\n"
            if args.drop and level == "cpa_expander" and mode == "func" and corner == "TT":
                line = ""
            (folder / f"check_{mode}_{corner}.out").write_text("[INFO] read\n" + line)
    report = Path(args.folder) / "signoff" / level
    report.mkdir(parents=True, exist_ok=True)
    (report / "report.json").write_text(json.dumps({"name": level, "checks": {"slack": {"items": items}}}))
