#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_split.py  Standard cells of a stage database by origin
# ----------------------------------------------------------------------------
"""Counts the instances of one stage database by what made them.

Run inside OpenROAD's Python:
    openroad -python -exit -threads 1 scripts/cell_split.py DATABASE REPORT

The placed count (placed_cells of the flow's placement report) is every
instance but macros, tap cells, fill and decap. A cell made by a tool step
whose name fits no rule below fails the script. Hold buffers are also
counted by the pins that their chain ends at.
"""

import os
import re
import sys
from collections import Counter

import odb

# ----------------------------------------------------------------------------
# Names given by the flow and its tools
# ----------------------------------------------------------------------------

# Order matters: the first rule that matches a cell decides
NAME_RULES = [
    ("clock buffers",    r"^clkbuf_"),
    ("clock buffers",    r"^clkload\d+$"),
    ("clock buffers",    r"^clock_balance_\d+$"),
    ("clock buffers",    r"^clock_(trunk|always_on)$"),
    ("clock buffers",    r"_clock_tap(_source|_\d+)?$"),
    ("clock buffers",    r"_clock_tap_delay\d+$"),
    ("clock buffers",    r"^delaybuf_\d+_(gpu|reg)_clk$"),
    ("clock buffers",    r"_(icg|always_on)_tree_(leaf_(gate|register)_)?[\d_]+$"),
    ("hold buffers",     r"^hold\d+$"),
    ("repair buffers",   r"^(place|load_slew|wire|rebuffer|clone|split|max_length|fanout)\d+$"),
    ("port buffers",     r"^(input|output)\d+$"),
    ("port buffers",     r"^scan_(in|out)_\d+_buffer$"),
]
NAME_PATTERNS = [(category, re.compile(pattern)) for category, pattern in NAME_RULES]

GATE_COPY = re.compile(r"(_split\d+|_clock_tap_gate)$")
SYNTHESIZED = re.compile(r"^_\d+_$")

CATEGORIES = [
    "logic",
    "flops",
    "clock gates",
    "gate copies",
    "clock buffers",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "tie cells",
]
LEFT_OUT = ["taps", "fill and decap", "macros"]


def category(inst):
    master = inst.getMaster()
    master_type = master.getType()
    name = inst.getName().replace("\\", "")

    if master.isBlock():
        return "macros"
    if master_type == "CORE_WELLTAP":
        return "taps"
    if master_type == "CORE_SPACER":
        return "fill and decap"
    if master_type in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return "tie cells"
    if master.getName().startswith("ICG"):
        return "gate copies" if GATE_COPY.search(name) else "clock gates"
    if master.isSequential():
        return "flops"
    for rule_category, pattern in NAME_PATTERNS:
        if pattern.search(name):
            return rule_category
    if inst.getSourceType() == "NONE" and SYNTHESIZED.match(name):
        return "logic"
    return None


# ----------------------------------------------------------------------------
# Hold buffer chains
# ----------------------------------------------------------------------------

def pin_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    if master.isBlock():
        return "macro pins"
    if master.isSequential() and not master.getName().startswith("ICG"):
        if iterm.getMTerm().getName() == "SI":
            return "scan inputs"
        if iterm.getMTerm().getName() == "D":
            return "flop data"
    return "logic"


def hold_ends(hold_insts):
    """Each hold buffer by the kinds of pin that its chain drives."""
    kinds = Counter()
    for inst in hold_insts.values():
        found = set()
        stack = [inst]
        seen = set()
        while stack:
            buffer = stack.pop()
            if buffer.getName() in seen:
                continue
            seen.add(buffer.getName())
            for iterm in buffer.getITerms():
                if iterm.getMTerm().getIoType() != "OUTPUT" or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    if load.getMTerm().getIoType() != "INPUT":
                        continue
                    if load.getInst().getName() in hold_insts:
                        stack.append(hold_insts[load.getInst().getName()])
                    else:
                        found.add(pin_kind(load))
        kinds[" and ".join(sorted(found)) or "nothing"] += 1
    return kinds


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_split.py DATABASE REPORT")
    database, report = sys.argv[1:]

    if not os.path.isfile(database):
        sys.exit(f"cell_split: no database {database}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, database)
    if db is None or db.getChip() is None:
        sys.exit(f"cell_split: cannot read {database}")
    block = db.getChip().getBlock()

    counts = Counter()
    unknown = Counter()
    hold_insts = {}
    for inst in block.getInsts():
        found = category(inst)
        if found is None:
            unknown[re.sub(r"\d+", "N", inst.getName())] += 1
        else:
            counts[found] += 1
        if found == "hold buffers":
            hold_insts[inst.getName()] = inst

    placed = sum(counts[name] for name in CATEGORIES)
    lines = [f"database        {database}"]
    for name in CATEGORIES:
        lines.append(f"{name:<16}{counts[name]:>8}")
    lines.append(f"{'placed cells':<16}{placed:>8}")
    lines.append("")
    lines.append("left out of the placed count")
    for name in LEFT_OUT:
        lines.append(f"{name:<16}{counts[name]:>8}")
    if hold_insts:
        lines.append("")
        lines.append("hold buffers by the pins their chain drives")
        for kinds, count in sorted(hold_ends(hold_insts).items(), key=lambda item: -item[1]):
            lines.append(f"{kinds:<32}{count:>8}")
    for name, count in unknown.most_common():
        lines.append(f"unknown {name} {count}")

    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if unknown:
        sys.exit(f"cell_split: {sum(unknown.values())} cells fit no naming rule")


main()
