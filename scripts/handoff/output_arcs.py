#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# output_arcs.py  Clock-to-output tables of a Liberty model from the block's
#                 own timing
# ----------------------------------------------------------------------------

"""Rewrites the latest clock-to-output tables of tilemem_CORNER.lib from the block's timing at several loads.

write_timing_model gives each output's rising_edge arc the driving cell's
delay over the load axis, with the output net's wire capacitance lumped at
the driver (the pin's capacitance in the model) and the wire's resistance
to the port left out. Where an output wire is long, the block's own
clock-to-output is later than the model's: in run r5 by 3.55 ps at FF on
bl_rsp_data[372] and [375]. check_timing.tcl writes the block's latest
clock-to-output of every output, rise and fall apart, at each load of
HANDOFF_OUTPUT_LOADS. Each cell_rise and cell_fall value of the arc is
replaced by the block's figure at that index less the pin's capacitance,
the load outside the block at which a timer reads that index, linearly
interpolated between the characterized loads and extended beyond them
along the nearest two. Transition tables stay the model's own.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import read_table  # noqa: E402
from early_model import rising_edge_arcs  # noqa: E402


def interpolated(points, load):
    """The figure at load from sorted (load, figure) points, linear, extended along the nearest two."""
    for index in range(1, len(points) - 1):
        if load <= points[index][0]:
            break
    else:
        index = len(points) - 1
    (x0, y0), (x1, y1) = points[index - 1], points[index]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def replaced_table(arc, table_name, capacitance, points):
    """The arc with one table's values replaced; the largest change in ps."""
    pattern = re.compile(rf"{table_name}\([^)]*\) \{{\s*index_1\(\"([^\"]*)\"\);\s*values\(\"([^\"]*)\"\);", re.S)
    match = pattern.search(arc)
    if not match:
        raise SystemExit(f"no one-axis {table_name} table in a rising_edge arc")
    indices = [float(value) for value in match.group(1).split(",")]
    old = [float(value) for value in match.group(2).split(",")]
    if len(indices) != len(old):
        raise SystemExit(f"{table_name}: {len(indices)} indices and {len(old)} values")
    new = [interpolated(points, index - capacitance) for index in indices]
    values = ",".join(f"{value:.5f}" for value in new)
    change = max((b - a for a, b in zip(old, new)), key=abs)
    return arc[:match.start(2)] + values + arc[match.end(2):], change


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", type=Path, required=True, help="model, rewritten in place")
    parser.add_argument("--table", type=Path, required=True, help="check_timing.tcl's output table")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    text = args.liberty.read_text()
    if not re.search(rf"^library \(tilemem_{args.corner}\)", text, re.M):
        raise SystemExit(f"{args.liberty} is not library tilemem_{args.corner}")

    # {(port, edge): [(load, figure), ...]}
    curves = {}
    for (port, figure), (clock, value) in read_table(args.table).items():
        match = re.fullmatch(r"clock_to_output_max_(rise|fall)@([-\d.]+)", figure)
        if not match:
            raise SystemExit(f"{args.table}: figure {figure} is not a characterized clock-to-output")
        if value is not None:
            curves.setdefault((port, match.group(1)), []).append((float(match.group(2)), value))
    loads = {load for points in curves.values() for load, _ in points}
    if len(loads) < 2:
        raise SystemExit(f"{args.table}: {len(loads)} loads; at least two are needed")
    # A larger load never makes an output earlier; a table where it does
    # was timed wrongly (a load set without reading the SPEF again)
    for (port, edge), points in sorted(curves.items()):
        points.sort()
        for (load0, figure0), (load1, figure1) in zip(points, points[1:]):
            if figure1 < figure0:
                raise SystemExit(f"{args.table}: {port} {edge} {figure1:.2f} ps at {load1:g} fF, "
                                 f"earlier than {figure0:.2f} ps at {load0:g} fF")

    pieces, position, rewritten = [], 0, 0
    largest = (0.0, "")
    for port, body, arc_start, arc_end in rising_edge_arcs(text):
        capacitance = re.search(r"^\s*capacitance : ([-\d.]+);", body, re.M)
        if not capacitance:
            raise SystemExit(f"{args.liberty}: output {port} has no capacitance")
        arc = text[arc_start:arc_end]
        for edge in ("rise", "fall"):
            points = sorted(curves.get((port, edge), []))
            if len(points) != len(loads):
                raise SystemExit(f"{args.table}: {port} has {edge} figures at {len(points)} of {len(loads)} loads")
            arc, change = replaced_table(arc, f"cell_{edge}", float(capacitance.group(1)), points)
            if abs(change) > abs(largest[0]):
                largest = (change, f"{port} {edge}")
        pieces.append(text[position:arc_start])
        pieces.append(arc)
        position = arc_end
        rewritten += 1
    pieces.append(text[position:])
    if not rewritten:
        raise SystemExit(f"{args.liberty}: no output with a rising_edge arc")

    args.liberty.write_text("".join(pieces))
    print(f"output_arcs.py: {args.liberty.name}: {rewritten} outputs from the block's timing at "
          f"{len(loads)} loads; largest change {largest[0]:+.2f} ps ({largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
