#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_figures.py  Figure record of a release run from its sign-off report
# ----------------------------------------------------------------------------
"""Rewrite the figure record (runs/signoff.csv) from a sign-off report.

The sign-off command's record check compares a run's main figures with the
values in runs/signoff.csv. This script takes the figures that the record
already lists from the report.json of a sign-off run, keeps the names and
their order, and writes each value with the decimals that the record gives
it. A name that the report lacks stops the script: the record is never
written with a stale value.

    python3 scripts/record_figures.py --report build/signoff/tilemem/report.json
"""

import argparse
import csv
import json
import sys


def decimals(text):
    """Number of decimals of a value as written in the record."""
    if "." not in text:
        return 0
    return len(text.split(".", 1)[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--record", default="runs/signoff.csv", help="figure record to rewrite")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or not figures:
        sys.exit(f"record_figures: no figures in {args.report}")

    with open(args.record, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"record_figures: {args.record} does not start with name,figure,value")

    missing = [row[1] for row in rows[1:] if row[1] not in figures]
    if missing:
        sys.exit(f"record_figures: the report lacks {', '.join(missing)}")

    changed = 0
    out = [rows[0]]
    for name, figure, old in rows[1:]:
        places = decimals(old)
        value = float(figures[figure])
        new = f"{value:.{places}f}" if places else str(int(round(value)))
        if new != old:
            changed += 1
            print(f"{figure:24s} {old:>14s} -> {new}")
        out.append([name, figure, new])

    with open(args.record, "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(out)
    print(f"record_figures: {args.record}, {changed} of {len(rows) - 1} figures changed")


if __name__ == "__main__":
    main()
