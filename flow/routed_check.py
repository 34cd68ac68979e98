#!/usr/bin/env python3
"""Routed layout check: router violations and slack at every corner and mode."""

import re
import sys
from pathlib import Path

# Read the logs of the layout flow
logs = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/pnr/logs/asap7/gpm_array/eco")
pending = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("signoff/pending")
start_logs = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("build/pnr/logs/asap7/gpm_array/base")
listed = set()
if pending.exists():
    listed = {line.split()[0] for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")}
faults = []

# Count the router's violations after the metal ECO of the start layout
eco_log = start_logs / "5_3_fillcell.log"
found = re.findall(r"ECO: (\d+) router violations, (\d+) after detailed routing", eco_log.read_text()) if eco_log.exists() else []
if not found:
    faults.append(f"no router violation count in {eco_log}")
else:
    before, after = map(int, found[-1])
    print(f"routed_check: router violations after the ECO: {after}")
    if after and "gpm_array:routing" not in listed:
        faults.append(f"{after} router violations")

# And after each route of the functional ECO
functional_log = logs / "6_0_functional_eco.log"
counts = re.findall(r"ECO: \d+ s: [^:\n]+: (\d+) router violations", functional_log.read_text()) if functional_log.exists() else []
if not counts:
    faults.append(f"no router violation count in {functional_log}")
else:
    print(f"routed_check: router violations after the functional ECO: {counts[-1]}")
    if int(counts[-1]) and "gpm_array:routing" not in listed:
        faults.append(f"{counts[-1]} router violations after the functional ECO")

# Take setup and hold slack of each mode and corner
for mode in ("func", "shift", "capture"):
    for corner in ("slow", "typical", "fast"):
        log = logs / f"clock_report_{mode}_{corner}.log"
        text = log.read_text() if log.exists() else ""
        match = re.search(r"slack setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, (\d+) and (\d+) ends failing", text)
        if not match:
            faults.append(f"no slack line in {log}")
            continue
        setup, hold = float(match[1]), float(match[2])
        print(f"routed_check: {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
        if (setup < 0 or hold < 0) and "gpm_array:slack" not in listed:
            faults.append(f"negative slack in {mode} at {corner}")

for fault in faults:
    print(f"routed_check: FAIL {fault}")
print("routed_check: PASS" if not faults else "routed_check: FAIL")
sys.exit(1 if faults else 0)
