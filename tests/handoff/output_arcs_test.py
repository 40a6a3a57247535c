#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# output_arcs_test.py  output_arcs.py on a cut-down model of run r5
# ----------------------------------------------------------------------------

"""Runs scripts/handoff/output_arcs.py on tests/cases/handoff and checks what it writes and where it stops.

Expected values were worked out by hand from the tables: the load outside
the block at an index is the index less the pin's capacitance, read on the
characterized figures linearly, and along the nearest two outside them.
"""

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "handoff" / "output_arcs.py"
CASES = ROOT / "tests" / "cases" / "handoff"

# (pin, table, index position, expected ps)
EXPECTED = [
    ("bl_rsp_data[372]", "cell_rise", 0, 323.65123),  # 1.44 fF: -5.51 fF outside, below the first load
    ("bl_rsp_data[372]", "cell_rise", 3, 342.19843),  # 11.52 fF: 4.57 fF, between 0 and 5 fF
    ("bl_rsp_data[372]", "cell_rise", 4, 362.95164),  # 23.04 fF: 16.09 fF, between 5 and 20 fF
    ("bl_rsp_data[372]", "cell_rise", 6, 485.35701),  # 92.16 fF: 85.21 fF, beyond 80 fF
    ("bl_rsp_data[370]", "cell_fall", 2, 328.45640),  # 5.76 fF: 5.24 fF, between 5 and 20 fF
]

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def run(table, liberty):
    return subprocess.run([sys.executable, str(SCRIPT), "--liberty", str(liberty), "--table", str(CASES / table),
                           "--corner", "FF"], capture_output=True, text=True)


def table_values(text, pin, table):
    block = text[text.index(f'pin("{pin}")'):]
    match = re.search(rf"{table}\([^)]*\) \{{\s*index_1\(\"[^\"]*\"\);\s*values\(\"([^\"]*)\"\);", block)
    return [float(value) for value in match.group(1).split(",")]


with tempfile.TemporaryDirectory() as folder:
    liberty = Path(folder) / "tilemem_FF.lib"
    original = (CASES / "model_FF.lib").read_text()

    # Characterized figures at four loads
    shutil.copy(CASES / "model_FF.lib", liberty)
    result = run("outputs_FF.tsv", liberty)
    check(result.returncode == 0, f"outputs_FF.tsv accepted ({result.stdout.strip() or result.stderr.strip()})")
    text = liberty.read_text()
    for pin, table, position, expected in EXPECTED:
        value = table_values(text, pin, table)[position]
        check(abs(value - expected) < 0.001, f"{pin} {table}[{position}] {value:.5f} ps, expected {expected:.5f}")
    for pin in ("bl_rsp_data[372]", "bl_rsp_data[370]"):
        for table in ("rise_transition", "fall_transition"):
            check(table_values(text, pin, table) == table_values(original, pin, table), f"{pin} {table} unchanged")

    # A table timed without reading the SPEF again, and one with a load missing
    for table, words in (("outputs_FF_stale.tsv", "earlier than"), ("outputs_FF_short.tsv", "at 3 of 4 loads")):
        shutil.copy(CASES / "model_FF.lib", liberty)
        result = run(table, liberty)
        check(result.returncode != 0 and words in result.stderr,
              f"{table} refused ({result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'no message'})")
        check(liberty.read_text() == original, f"{table}: model left as it was")

print(f"output_arcs_test: {'FAIL' if failures else 'PASS'}, {len(failures)} of the checks failed")
sys.exit(1 if failures else 0)
