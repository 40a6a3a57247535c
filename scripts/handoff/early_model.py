#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# early_model.py  Early copy of a Liberty model for hold at the top
# ----------------------------------------------------------------------------

"""Writes tilemem_CORNER_early.lib from the corner's model and the block's boundary table.

write_timing_model gives each output one clock-to-output, the latest. The
early copy moves each output's rising_edge table, rise and fall apart, by
the earliest less the latest clock-to-output that the block's own timing
gives at that corner, so a timer that reads it with read_liberty -min sees
the earliest output change. Every other arc is the model's own.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import read_table  # noqa: E402


def shifted_values(body, table_name, shift):
    """The body with every value of one table moved by shift ps."""
    pattern = re.compile(rf"({table_name}\([^)]*\) \{{.*?values\(\")([^\"]*)(\"\);)", re.S)
    match = pattern.search(body)
    if not match:
        raise SystemExit(f"no {table_name} table in a rising_edge arc")
    values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
    return body[:match.start(2)] + values + body[match.end(2):]


def rising_edge_arcs(text):
    """(port, pin body, start, end) of each output's rising_edge arc in the text, in order."""
    pattern = re.compile(r"(pin\(\"?([^\"\)]+)\"?\) \{\s*direction : output;.*?)(?=\n    (?:pin|bus)\(|\n  \}\n)", re.S)
    for match in pattern.finditer(text):
        port, body = match.group(2), match.group(1)
        if "timing_type : rising_edge;" not in body:
            continue
        arc_start = body.index("timing_type : rising_edge;")
        arc_end = body.index("\n      }\n", arc_start)
        yield port, body, match.start(1) + arc_start, match.start(1) + arc_end


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()
    table = read_table(args.table)
    library = f"tilemem_{args.corner}"
    if not re.search(rf"^library \({library}\)", text, re.M):
        raise SystemExit(f"{args.liberty} is not library {library}")
    text = re.sub(rf"^library \({library}\)", f"library ({library}_early)", text, count=1, flags=re.M)

    # Output pins and their clock-launched arcs
    pieces, position, moved, largest = [], 0, 0, 0.0
    for port, body, arc_start, arc_end in rising_edge_arcs(text):
        shifts = {}
        for edge in ("rise", "fall"):
            late = table.get((port, f"clock_to_output_max_{edge}"), (None, None))[1]
            early = table.get((port, f"clock_to_output_min_{edge}"), (None, None))[1]
            if late is None or early is None:
                raise SystemExit(f"{args.table}: no {edge} clock-to-output for {port}, which the model times")
            if early > late:
                raise SystemExit(f"{args.table}: earliest {edge} clock-to-output of {port} above the latest")
            shifts[edge] = early - late
        arc = text[arc_start:arc_end]
        arc = shifted_values(arc, "cell_rise", shifts["rise"])
        arc = shifted_values(arc, "cell_fall", shifts["fall"])
        pieces.append(text[position:arc_start])
        pieces.append(arc)
        position = arc_end
        moved += 1
        largest = min(largest, shifts["rise"], shifts["fall"])
    pieces.append(text[position:])
    if not moved:
        raise SystemExit(f"{args.liberty}: no output with a rising_edge arc")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(pieces))
    print(f"early_model.py: {args.out.name}: {moved} outputs moved, by {-largest:.1f} ps at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
