#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py  Correlation record of the stages against routed timing
# ----------------------------------------------------------------------------
"""Writes the correlation record from the stage timing files and fails on a miss.

The reference is the routed, extracted database (6_final). Global-route delay
on each of its worst setup paths must be within the delay limit of the
extracted delay, and at none of those paths' endpoints may a stage through
global route read a setup slack above the routed one by more than its margin.
"""

import argparse
import math
import subprocess
import sys
from pathlib import Path

REFERENCE = "6_final"
DELAY_STAGE = "5_1_grt"
STAGES = [("3_place", "place"), ("4_cts", "cts"), ("5_1_grt", "grt")]

# Requirement: global-route delays on the 200 worst paths within 5% of extracted
PATH_COUNT = 200
DELAY_LIMIT = 0.05


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise RecordError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise RecordError(f"{where}: '{text}' is not finite")
    return value


def read_stage(path):
    """Header, paths {index: row}, endpoint slacks {name: ps or None} and clock branches of one stage file."""
    if not path.is_file():
        raise RecordError(f"missing stage file {path}")
    header, paths, endpoints, branches = {}, {}, {}, {}
    for number_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.name} line {number_line}"
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "path" and len(words) == 7:
            index = int(words[1])
            if words[2] == "missing":
                paths[index] = None
                continue
            found, total = words[4].split("/")
            paths[index] = {
                "slack": number(words[2], where),
                "delay": None if words[3] == "missing" else number(words[3], where),
                "found": int(found),
                "pins": int(total),
                "launch": words[5],
                "endpoint": words[6],
            }
        elif key == "endpoint" and len(words) == 3:
            endpoints[words[2]] = None if words[1] == "missing" else number(words[1], where)
        elif key == "branch" and len(words) == 7:
            branches[words[1]] = {
                "flops": int(number(words[2], where)),
                "min": number(words[3], where),
                "mean": number(words[4], where),
                "max": number(words[5], where),
                "gate": None if words[6] == "none" else number(words[6], where),
            }
        elif key in ("wns_ps", "tns_ps") and len(words) == 2:
            header[key] = number(words[1], where)
        elif key in ("stage", "database", "sdc", "parasitics", "wire_rc", "wire_rc_fit", "scene"):
            header[key] = " ".join(words[1:])
        else:
            raise RecordError(f"{where}: unparsed line '{line}'")
    for key in ("stage", "database", "parasitics", "wire_rc_fit", "scene", "wns_ps", "tns_ps"):
        if key not in header:
            raise RecordError(f"{path.name}: no {key} line")
    return header, paths, endpoints, branches


def read_margins(path):
    """Setup margins in ps, as the flow reads them: margins.tcl and whatever it sources."""
    if not path.is_file():
        raise RecordError(f"missing margins file {path}")
    script = (f"source {{{path}}}\n"
              "foreach stage [lsort [array names setup_margin]] {puts \"$stage $setup_margin($stage)\"}\n"
              "if {[info exists setup_margin_run]} {puts \"run $setup_margin_run\"}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RecordError(f"{path}: {result.stderr.strip()}")
    margins = {"run": "none"}
    for line in result.stdout.splitlines():
        stage, value = line.split()
        margins[stage] = value if stage == "run" else number(value, path.name)
    for _, name in STAGES:
        if name not in margins:
            raise RecordError(f"{path} sets no setup_margin({name})")
    return margins


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    position = min(len(ordered) - 1, math.ceil(fraction * len(ordered)) - 1)
    return ordered[max(position, 0)]


def delay_figures(reference, stage):
    rows, misses, unmatched = [], [], []
    for index, routed in sorted(reference.items()):
        estimate = stage.get(index)
        if routed is None or routed["delay"] is None or routed["delay"] <= 0:
            misses.append(f"path {index}: no routed delay")
            continue
        if estimate is None or estimate["delay"] is None:
            misses.append(f"path {index}: not timed on {DELAY_STAGE} ({routed['launch']} to {routed['endpoint']})")
            continue
        if estimate["endpoint"] != routed["endpoint"]:
            misses.append(f"path {index}: {DELAY_STAGE} endpoint {estimate['endpoint']} is not {routed['endpoint']}")
            continue
        ratio = estimate["delay"] / routed["delay"]
        if estimate["found"] != estimate["pins"]:
            unmatched.append(index)
        rows.append((index, routed, estimate, ratio))
    return rows, misses, unmatched


def gate_text(value):
    return "none" if value is None else f"{value:.1f}"


def round_margin(value):
    return max(10, 5 * math.ceil(value / 5))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", type=Path, required=True, help="folder of the stage timing files")
    parser.add_argument("--margins", type=Path, required=True, help="the set-up's margins.tcl")
    parser.add_argument("--out", type=Path, required=True, help="the correlation record")
    parser.add_argument("--reference", default="6_final", help="routed stage timed on its extraction")
    parser.add_argument("--fitted-margins", type=Path, help="margins from this record, for flow/tech")
    parser.add_argument("--run", default="unnamed", help="name of the run timed, for the record and the margins")
    args = parser.parse_args()

    global REFERENCE
    REFERENCE = args.reference
    lines, failures = [], []
    try:
        margins = read_margins(args.margins)
        ref_header, reference, ref_endpoints, ref_branches = read_stage(args.work / f"{REFERENCE}_timing.txt")
        stages = {stage: read_stage(args.work / f"{stage}_timing.txt") for stage, _ in STAGES}
    except RecordError as error:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(f"correlation: cannot run: {error}\nCORRELATION FAIL\n")
        sys.exit(f"correlation: cannot run: {error}")

    if ref_header["stage"] != REFERENCE:
        failures.append(f"reference file is of stage {ref_header['stage']}")
    if "extraction" not in ref_header["parasitics"]:
        failures.append(f"reference parasitics are '{ref_header['parasitics']}', not an extraction")
    if len(reference) != PATH_COUNT:
        failures.append(f"reference has {len(reference)} paths, not {PATH_COUNT}")

    lines.append(f"Correlation record of tilemem against routed, extracted timing, run {args.run}")
    lines.append("")
    lines.append(f"reference   {ref_header['database']}")
    lines.append(f"            {ref_header['parasitics']}")
    lines.append(f"sdc         {ref_header.get('sdc', '')}")
    lines.append(f"scene       {ref_header['scene']}, setup")
    for stage, _ in STAGES:
        header = stages[stage][0]
        lines.append(f"{stage:<11} {header['database']}, {header['parasitics']}")
        lines.append(f"{'':<11} wire RC {header.get('wire_rc', '')}, "
                     + ("no fit" if header["wire_rc_fit"] == "none" else f"fitted on run {header['wire_rc_fit']}"))
    lines.append(f"margins     {args.margins}, "
                 + ("first values" if margins["run"] == "none" else f"fitted on run {margins['run']}"))

    # ------------------------------------------------------------------------
    # Path delay, global route against extraction
    # ------------------------------------------------------------------------

    rows, misses, unmatched = delay_figures(reference, stages[DELAY_STAGE][1])
    failures += misses
    over = [row for row in rows if abs(row[3] - 1) > DELAY_LIMIT]
    lines.append("")
    lines.append(f"1. Path delay: {DELAY_STAGE} estimates against extraction, {PATH_COUNT} worst routed setup paths")
    lines.append("")
    lines.append("Delay is the data arrival at the endpoint less the launch clock's arrival at the register")
    lines.append("(for an input port, less the port's arrival). Each path is timed again on the global-route")
    lines.append("database from the same launch pin to the same endpoint, through those of its pins that")
    lines.append("exist there; a pin count below the routed one marks cells added after global route.")
    lines.append("")
    if rows:
        worst = max(rows, key=lambda row: abs(row[3] - 1))
        ratios = [row[3] for row in rows]
        lines.append(f"paths compared           {len(rows)} of {len(reference)}")
        lines.append(f"paths not compared       {len(misses)}")
        lines.append(f"worst ratio grt/routed   {worst[3]:.4f} (path {worst[0]}, {worst[1]['endpoint']})")
        lines.append(f"lowest and highest ratio {min(ratios):.4f} {max(ratios):.4f}")
        lines.append(f"mean ratio               {sum(ratios) / len(ratios):.4f}")
        lines.append(f"mean absolute error      {sum(abs(r - 1) for r in ratios) / len(ratios) * 100:.2f}%")
        lines.append(f"paths over {DELAY_LIMIT * 100:.0f}%            {len(over)}")
        lines.append(f"paths with added cells   {len(unmatched)}")
    else:
        lines.append("no path compared")
        failures.append("no path compared")
    if over:
        failures.append(f"{len(over)} paths with global-route delay more than {DELAY_LIMIT * 100:.0f}% from extracted")
    for miss in misses:
        lines.append(f"not compared: {miss}")
    lines.append("")
    table = set()
    lines.append(f"{'path':>4} {'routed_ps':>10} {'grt_ps':>10} {'ratio':>7} {'pins':>7} {'slack_ps':>9}  endpoint")
    for index, routed, estimate, ratio in rows:
        mark = "  over" if abs(ratio - 1) > DELAY_LIMIT else ""
        pins = f"{estimate['found']}/{routed['pins']}"
        row = (f"{index:>4} {routed['delay']:>10.1f} {estimate['delay']:>10.1f} {ratio:>7.4f} {pins:>7} "
               f"{routed['slack']:>9.1f}  {routed['endpoint']}{mark}")
        table.add(row)
        lines.append(row)

    # ------------------------------------------------------------------------
    # Stage optimism
    # ------------------------------------------------------------------------

    lines.append("")
    lines.append("2. Stage optimism against routed timing")
    lines.append("")
    lines.append(f"Optimism at an endpoint is the stage's setup slack there less the routed setup slack, at each")
    lines.append(f"of the {PATH_COUNT} worst routed endpoints, and must not exceed the stage's margin at any of them.")
    lines.append("An endpoint that is not in the stage's netlist (cells split or added after it) is not")
    lines.append("compared and is counted. The worst-slack difference is shown and is not judged.")
    lines.append("")
    lines.append(f"{'stage':<8} {'wns_ps':>9} {'tns_ps':>11} {'wns_diff':>9} {'margin':>7} "
                 f"{'ep_worst':>9} {'ep_p95':>7} {'compared':>9} {'ep_over':>8}  verdict")
    lines.append(f"{'routed':<8} {ref_header['wns_ps']:>9.1f} {ref_header['tns_ps']:>11.1f}")
    fitted, notes, over_rows = {}, [], []
    for stage, name in STAGES:
        header, _, endpoints, _ = stages[stage]
        optimism = header["wns_ps"] - ref_header["wns_ps"]
        margin = margins[name]
        differences, missing = [], 0
        for endpoint, routed in ref_endpoints.items():
            slack = endpoints.get(endpoint)
            if routed is None or slack is None:
                missing += 1
                continue
            differences.append(slack - routed)
            if slack - routed > margin:
                over_rows.append((stage, slack - routed, margin, slack, routed, endpoint))
        if not differences:
            failures.append(f"{stage}: none of the routed endpoints has a slack")
        elif missing:
            notes.append(f"{stage}: {missing} of the {len(ref_endpoints)} routed endpoints are not in its netlist "
                         "(cells split or added after it) and are not compared")
        worst_endpoint = max(differences) if differences else float("nan")
        p95 = percentile(differences, 0.95) if differences else float("nan")
        count_over = sum(1 for value in differences if value > margin)
        verdict = "ok" if differences and not count_over else "over"
        if count_over:
            failures.append(f"{stage}: {count_over} of {len(differences)} endpoints optimistic by more than its "
                            f"margin of {margin:.0f} ps (worst {worst_endpoint:.1f} ps)")
        lines.append(f"{stage:<8} {header['wns_ps']:>9.1f} {header['tns_ps']:>11.1f} {optimism:>9.1f} {margin:>7.0f} "
                     f"{worst_endpoint:>9.1f} {p95:>7.1f} {len(differences):>9} {count_over:>8}  {verdict}")
        fitted[name] = (round_margin(max(optimism, worst_endpoint)), optimism, p95, worst_endpoint,
                        len(differences))
    if over_rows:
        lines.append("")
        lines.append("Endpoints over their stage's margin, most optimistic first:")
        lines.append("")
        lines.append(f"{'stage':<8} {'optimism':>9} {'margin':>7} {'stage_ps':>9} {'routed_ps':>10}  endpoint")
        for stage, optimism, margin, slack, routed, endpoint in sorted(over_rows, key=lambda row: (row[0], -row[1])):
            lines.append(f"{stage:<8} {optimism:>9.1f} {margin:>7.0f} {slack:>9.1f} {routed:>10.1f}  {endpoint}")

    # ------------------------------------------------------------------------
    # Clock branches
    # ------------------------------------------------------------------------

    lines.append("")
    lines.append("3. Clock insertion by branch: tree builder's estimate, global route and extraction")
    lines.append("")
    lines.append("Register clock latency in the slow scene, midway between early and late arrival, as the")
    lines.append("clock measurement reads it. 4_cts is the tree on placement estimates with the set-up's clock")
    lines.append("wire RC, as the tree builder saw it; 5_1_grt is on global route estimates. Each difference")
    lines.append("is the stage's figure less the extracted one. The figures are shown and not judged here;")
    lines.append("the clock measurement judges the extracted tree.")
    lines.append("")
    branch_stages = [stage for stage, _ in STAGES if stage != "3_place"]
    branch_names = list(ref_branches)
    if not branch_names:
        failures.append(f"{REFERENCE}: no clock branch figures")
    for stage in branch_stages:
        missing = [name for name in branch_names if name not in stages[stage][3]]
        if missing:
            failures.append(f"{stage}: no clock figures for branch {' '.join(missing)}")
    columns = "".join(f" {stage + '_max':>13} {'diff':>7}" for stage in branch_stages)
    lines.append(f"{'branch':<10} {'flops':>6} {'final_gate':>10} {'final_mean':>10} {'final_max':>10}{columns}"
                 f"  {'cts_gate':>8} {'grt_gate':>8}")
    for name in branch_names:
        routed = ref_branches[name]
        row = (f"{name:<10} {routed['flops']:>6} {gate_text(routed['gate']):>10} {routed['mean']:>10.1f} "
               f"{routed['max']:>10.1f}")
        gates = []
        for stage in branch_stages:
            estimate = stages[stage][3].get(name)
            if estimate is None:
                row += f" {'missing':>13} {'':>7}"
                gates.append("missing")
                continue
            if estimate["flops"] != routed["flops"]:
                notes.append(f"{stage}: branch {name} has {estimate['flops']} registers, {routed['flops']} routed")
            row += f" {estimate['max']:>13.1f} {estimate['max'] - routed['max']:>+7.1f}"
            gates.append(gate_text(estimate["gate"]))
        lines.append(row + "".join(f"  {gate:>8}" for gate in gates))

    # ------------------------------------------------------------------------
    # Margins from this record
    # ------------------------------------------------------------------------

    if args.fitted_margins:
        text = ["# " + "-" * 76,
                "# margins_fitted.tcl  Stage setup margins fitted to routed timing",
                "# " + "-" * 76,
                "",
                "# Generated by scripts/correlation/correlation.py (make correlation) from",
                f"# the correlation record of run {args.run}. flow/tech/gen_tech.py installs",
                "# these values into build/tech/margins.tcl; this file is data.",
                "# Each margin is the larger of the stage's worst-slack optimism and its worst",
                f"# optimism at the {PATH_COUNT} worst routed endpoints, rounded up to 5 ps and at",
                "# least 10 ps, so that the margin covers the optimism seen at every one of",
                "# those endpoints.",
                "# The stages were timed with "
                + ("the kit's wire RC" if stages["5_1_grt"][0]["wire_rc_fit"] == "none"
                   else f"the wire RC fitted on run {stages['5_1_grt'][0]['wire_rc_fit']}") + ".",
                "",
                f"set margin_fit(run) {args.run}"]
        for name, (value, optimism, p95, worst_endpoint, count) in fitted.items():
            derivation = (f"worst-slack optimism {optimism:.1f} ps; endpoint optimism at {count} "
                          f"of the {PATH_COUNT} worst routed endpoints, 95th percentile {p95:.1f} ps, "
                          f"worst {worst_endpoint:.1f} ps; margin {value} ps")
            text.append("")
            text.append(f"set margin_fit({name}) {value}")
            text.append(f"set margin_fit({name},derivation) {{{derivation}}}")
        args.fitted_margins.parent.mkdir(parents=True, exist_ok=True)
        args.fitted_margins.write_text("\n".join(text) + "\n")
        lines.append("")
        lines.append(f"margins from this record written to {args.fitted_margins}: "
                     + ", ".join(f"{name} {value[0]} ps" for name, value in fitted.items()))

    for note in notes:
        lines.append(f"note: {note}")
    lines.append("")
    for failure in failures:
        lines.append(f"miss: {failure}")
    lines.append("CORRELATION PASS" if not failures else "CORRELATION FAIL")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line not in table))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
