#!/usr/bin/env python3
"""Routed layout check: router violations and slack at every corner and mode."""

import re
import sys
from pathlib import Path

# Read the logs of release 3.0's layout and of the metal ECO on it, the final layout
logs = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/pnr/logs/asap7/gpm_array/release_3_0")
eco_logs = Path(sys.argv[2]) if len(sys.argv) > 2 else Path("build/pnr/logs/asap7/gpm_array/metal_eco_3_1")
pending = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("signoff/pending")
listed = set()
if pending.exists():
    listed = {line.split()[0] for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")}
faults = []

# Count the router's violations after the last route of the post-route
# optimization
route_log = logs / "5_3_fillcell.log"
found = re.findall(r"Post-route: (\d+) router violations, (\d+) after detailed routing",
                   route_log.read_text()) if route_log.exists() else []
if not found:
    faults.append(f"no router violation count in {route_log}")
else:
    after = int(found[-1][0])
    print(f"routed_check: router violations after the post-route optimization: {after}")
    if after and "gpm_array:routing" not in listed:
        faults.append(f"{after} router violations")

# Count the violations that the router left after the metal ECO's route
eco_log = eco_logs / "6_0_metal_eco.log"
found = re.findall(r"Metal ECO: \d+ s: router: (\d+) violations left", eco_log.read_text()) if eco_log.exists() else []
if not found:
    faults.append(f"no router violation count in {eco_log}")
else:
    after = int(found[-1])
    print(f"routed_check: router violations after the metal ECO's route: {after}")
    if after and "gpm_array:routing" not in listed:
        faults.append(f"{after} router violations after the metal ECO")

# Take setup and hold slack of each mode and corner on the final layout
for mode in ("func", "shift", "capture"):
    for corner in ("slow", "typical", "fast"):
        log = eco_logs / f"clock_report_{mode}_{corner}.log"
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
