#!/usr/bin/env python3
"""Item lines of chosen checks from a sign-off report.json, for a run record's excerpt."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("checks", nargs="+", help="check names, such as ir clocks electrical")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    # A check that is asked for but absent fails the excerpt, so that a record never quietly lacks it.
    lines = [f"# written by flow/report_excerpt.py from the report of {report['name']}, "
             f"signoff {report['version']}: {' '.join(args.checks)}"]
    missing = [name for name in args.checks if name not in report["checks"]]
    if missing:
        sys.exit(f"report_excerpt: no check {', '.join(missing)} in {args.report}")
    for name in args.checks:
        check = report["checks"][name]
        lines.append(f"{check['status'].upper():5} {name}")
        for item in check["items"]:
            lines.append(f"  {item['status'].upper():5} {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
    lines.append(f"verdict: {report['verdict']}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
