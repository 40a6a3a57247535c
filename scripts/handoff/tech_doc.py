#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tech_doc.py  Figures of the flow set-up record from the installed set-up
# ----------------------------------------------------------------------------

"""Writes doc/flow_setup_figures.rst, whose parts doc/flow_setup.rst includes."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from integration_doc import part, table  # noqa: E402

ROLES = {"Logic": "logic", "Buffers and inverters": "buffers", "Flops and latches": "flops",
         "Scan flops and clock gates, placed by name": "scan and gates"}


def tcl_array(path, name):
    """{key: value} of a Tcl array that a file sets, as tclsh reads it."""
    script = (f"source {{{path}}}\n"
              f"foreach key [lsort [array names {name}]] {{puts \"$key\\t${name}($key)\"}}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"tech_doc.py: {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def layer_values(path):
    """Layer (R, C, comment), via R and wire (R, C) of a setRC-style file."""
    layers, vias, wires = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)(?:\s+;#\s*(.*))?", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4) or "")
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)(?:\s+;#\s*(.*))?", line)
        if match:
            vias[match.group(1)] = (float(match.group(2)), match.group(3) or "")
        match = re.match(r"set_wire_rc -(signal|clock)\s+-resistance (\S+) -capacitance (\S+)", line)
        if match:
            wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers or not wires:
        raise SystemExit(f"tech_doc.py: {path} sets no layer or wire RC")
    return layers, vias, wires


def share_text(pairs):
    words = pairs.split()
    if not words:
        return "-"
    return ", ".join(f"{layer} {float(share) * 100:.0f}%" for layer, share in zip(words[::2], words[1::2]))


def ohm(kohm):
    return f"{kohm * 1000:.2f}"


def dont_use_part(path):
    rows = []
    group, patterns = None, []
    lines = Path(path).read_text().splitlines()
    for line in lines[4:] + [""]:
        if line.startswith("# ") and not patterns and group is not None:
            continue
        if line.startswith("# "):
            if group:
                rows.append([group, len(patterns), " ".join(patterns)])
            group, patterns = line[2:].split(":")[0], []
        elif line.strip():
            patterns.append(line.strip())
    if group:
        rows.append([group, len(patterns), " ".join(patterns)])
    for row in rows:
        row[2] = row[2].replace("_ASAP7_75t_*", "").replace("_ASAP7_75t_", " ").replace("_ASAP7*", "")
    text = ("The don't-use list of the installed set-up is given below by group, with its patterns less the "
            "kit's _ASAP7_75t suffix (a flavour letter after a space limits a pattern to that flavour).\n\n")
    return text + table(rows, ["Group", "Patterns", "Cells"])


def vt_part(tech):
    counts = {}
    for flavour in ("RVT", "LVT", "SLVT"):
        role = None
        for line in (tech / f"vt_{flavour}.txt").read_text().splitlines()[3:]:
            if line.startswith("# "):
                role = ROLES.get(line[2:], line[2:])
            elif line.strip():
                counts.setdefault(flavour, {}).setdefault(role, 0)
                counts[flavour][role] += 1
    shares = dict(re.findall(r"set vt_slvt_(max|plan)_share\s+([\d.]+)", (tech / "vt.tcl").read_text()))
    rows = [[flavour] + [roles.get(role, 0) for role in ROLES.values()] for flavour, roles in counts.items()]
    text = (f"The cells that each flavour may use are counted below by role. SLVT is held to "
            f"{float(shares['max']) * 100:.0f}% of standard-cell instances, and the swap after routing aims at "
            f"{float(shares['plan']) * 100:.0f}%.\n\n")
    return text + table(rows, ["Flavour", "Logic", "Buffers", "Flops", "Scan and gates"])


def rc_part(tech, kit_setrc, fitted_path):
    installed, installed_vias, installed_wires = layer_values(tech / "setrc.tcl")
    kit, kit_vias, kit_wires = layer_values(kit_setrc)
    fitted = tcl_array(fitted_path, "rc_fit") if fitted_path.is_file() else {}
    run = fitted.get("run", "none")

    rows = []
    for layer, (r, c, comment) in installed.items():
        if layer not in kit:
            continue
        fit = fitted.get(f"layer,{layer}", "").split()
        source = comment.split(",")[0] if comment else ""
        rows.append([layer, ohm(kit[layer][0]), f"{kit[layer][1]:.4f}",
                     ohm(float(fit[0])) if fit else "-", f"{float(fit[1]):.4f}" if fit else "-",
                     ohm(r), f"{c:.4f}", source])
    text = (f"The per-layer values are given below in ohm/um and fF/um: the kit's, the fit to the extraction "
            f"of run {run} ({fitted_path.name}), and those installed in setrc.tcl with the source of R and C.\n\n")
    text += table(rows, ["Layer", "Kit R", "Kit C", "Fit R", "Fit C", "R", "C", "Source R C"])

    rows = []
    for cut, (r, comment) in installed_vias.items():
        fit = fitted.get(f"via,{cut}")
        rows.append([cut, ohm(kit_vias[cut][0]) if cut in kit_vias else "-",
                     ohm(float(fit)) if fit else "-", ohm(r), comment or "signal"])
    text += "\n\nThe via resistance per cut is given below in ohm.\n\n"
    text += table(rows, ["Cut", "Kit", "Fit", "Installed", "Use"])

    rows = []
    for kind in ("signal", "clock"):
        rows.append([kind, ohm(kit_wires[kind][0]), f"{kit_wires[kind][1]:.4f}",
                     ohm(installed_wires[kind][0]), f"{installed_wires[kind][1]:.4f}",
                     share_text(fitted.get(f"length,{kind}", ""))])
    text += ("\n\nThe wire estimates by net type are given below in ohm/um and fF/um, with the routed length "
             "share per layer that the installed estimate averages over.\n\n")
    text += table(rows, ["Nets", "Kit R", "Kit C", "R", "C", "Length share"])
    return text


def margins_part(tech, record):
    margins = tcl_array(tech / "margins.tcl", "setup_margin")
    measured = {}
    text_in = Path(record).read_text()
    for stage, margin, worst, compared, over, verdict in re.findall(
            r"^(\d_\w+)\s+\S+\s+\S+\s+\S+\s+(\d+)\s+(\S+)\s+\S+\s+(\d+)\s+(\d+)\s+(\w+)$", text_in, re.M):
        measured[stage.split("_", 1)[1].replace("1_", "")] = (worst, f"{over} of {compared}", verdict)
    line = re.search(r"^margins from this record.*$", text_in, re.M)
    fitted = dict(re.findall(r"(\w+) (\d+) ps", line.group(0))) if line else {}
    rows = []
    for stage in ("floorplan", "place", "cts", "grt"):
        worst, over, verdict = measured.get(stage, ("not measured", "-", "-"))
        rows.append([stage, margins.get(stage, "-"), worst, over, verdict, fitted.get(stage, "-")])
    text = ("The setup margin of each stage in the installed set-up is given below in ps, with the largest "
            "optimism against routed timing at the 200 worst routed endpoints that the correlation record "
            f"({Path(record).parent.name}) measured, the endpoints over the margin among those compared, and "
            "the margin that the record derives from it, which is not installed. The floorplan stage has no "
            "timing of its own in the record.\n\n")
    return text + table(rows, ["Stage", "Margin", "Worst endpoint", "Over", "Verdict", "From the record"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--kit-setrc", type=Path, required=True)
    parser.add_argument("--fitted", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in ["setrc.tcl", "margins.tcl", "dont_use.txt", "vt.tcl", "vt_RVT.txt"]:
        if not (args.tech / path).is_file():
            raise SystemExit(f"tech_doc.py: {args.tech / path} is missing; run make tech")
    if not args.record.is_file():
        raise SystemExit(f"tech_doc.py: {args.record} is missing")

    lines = [
        ".. ----------------------------------------------------------------------------",
        ".. flow_setup_figures.rst  Figures of the flow set-up record, generated",
        ".. ----------------------------------------------------------------------------",
        "",
        ".. Written by scripts/handoff/tech_doc.py (make flow-setup-doc) from build/tech",
        ".. and flow/tech; do not edit. doc/flow_setup.rst includes each part.",
        "",
        part("dontuse", dont_use_part(args.tech / "dont_use.txt")),
        part("vt", vt_part(args.tech)),
        part("rc", rc_part(args.tech, args.kit_setrc, args.fitted)),
        part("margins", margins_part(args.tech, args.record)),
    ]
    args.out.write_text("\n".join(lines))
    print(f"tech_doc.py: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
