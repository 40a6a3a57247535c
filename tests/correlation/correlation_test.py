#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation_test.py  correlation.py on written stage timing files
# ----------------------------------------------------------------------------

"""Runs scripts/correlation/correlation.py on stage files written here and checks its verdicts.

Every stage reads the routed delay on each path, so the delay check passes.
The clean set keeps every endpoint within its stage's margin. In the optimistic
set one placement endpoint reads 150 ps above routed timing against a 100 ps
margin while the worst slack of the stage stays below the routed one, which
a check on worst slack alone would pass.
"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "correlation" / "correlation.py"

PATHS = 200
MARGINS = {"floorplan": 150, "place": 100, "cts": 60, "grt": 45}
BRANCHES = ["render", "save", "restore", "bank", "ctrl", "always_on", "reg_clk"]

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def routed_slack(index):
    return 20.0 + 2.0 * index


def write_stage(folder, stage, parasitics, offset):
    """A stage file whose endpoint slacks are the routed ones plus offset(index)."""
    lines = [f"stage {stage}",
             f"database build/{stage}.odb",
             "sdc build/tilemem_func.sdc",
             f"parasitics {parasitics}",
             "wire_rc kit",
             "wire_rc_fit none",
             "scene ss_func"]
    slacks = [routed_slack(index) + offset(index) for index in range(PATHS)]
    lines.append(f"wns_ps {min(slacks):.3f}")
    lines.append("tns_ps 0.0")
    for index in range(PATHS):
        lines.append(f"path {index} {slacks[index]:.3f} {400.0 + index:.3f} 12/12 "
                     f"u_a.q_reg[{index}]/CLK u_b.d_reg[{index}]/D")
    for index in range(PATHS):
        lines.append(f"endpoint {slacks[index]:.3f} u_b.d_reg[{index}]/D")
    if stage != "3_place":
        for branch in BRANCHES:
            lines.append(f"branch {branch} 100 250.0 280.0 300.0 none")
    (folder / f"{stage}_timing.txt").write_text("\n".join(lines) + "\n")


def run_set(name, place_offset):
    folder = Path(tempfile.mkdtemp(prefix=f"correlation_{name}_"))
    margins = folder / "margins.tcl"
    margins.write_text("set setup_margin_run none\n"
                       + "".join(f"set setup_margin({stage}) {value}\n" for stage, value in MARGINS.items()))
    write_stage(folder, "6_final", "extraction build/6_final.spef", lambda index: 0.0)
    write_stage(folder, "5_1_grt", "global route estimates", lambda index: 10.0)
    write_stage(folder, "4_cts", "placement estimates", lambda index: 30.0)
    write_stage(folder, "3_place", "placement estimates", place_offset)
    out = folder / "correlation.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--work", str(folder), "--margins", str(margins),
                             "--out", str(out), "--run", name], capture_output=True, text=True)
    record = out.read_text() if out.is_file() else ""
    return result.returncode, record


# Clean: every placement endpoint 50 ps above routed timing
code, record = run_set("clean", lambda index: 50.0)
check(code == 0, f"clean set: exit status {code}, 0 expected")
check("CORRELATION PASS" in record, "clean set: record ends CORRELATION PASS")

# Optimistic at one endpoint: path 100 at placement 150 ps above routed timing,
# its slack 370 ps, above the stage's worst slack
code, record = run_set("optimistic", lambda index: 150.0 if index == 100 else -5.0)
check(code == 1, f"optimistic set: exit status {code}, 1 expected")
check("CORRELATION FAIL" in record, "optimistic set: record ends CORRELATION FAIL")
check("miss: 3_place: 1 of 200 endpoints optimistic by more than its margin of 100 ps (worst 150.0 ps)" in record,
      "optimistic set: the miss names the placement endpoint count, margin and worst optimism")
check(any(line.split()[:2] == ["3_place", "150.0"] and line.endswith("u_b.d_reg[100]/D")
          for line in record.splitlines()),
      "optimistic set: the endpoint over the margin is listed")
check(not any(line.startswith("miss: 4_cts") or line.startswith("miss: 5_1_grt") for line in record.splitlines()),
      "optimistic set: no miss at the other stages")

print("CORRELATION TEST PASS" if not failures else f"CORRELATION TEST FAIL ({len(failures)})")
sys.exit(1 if failures else 0)
