#!/usr/bin/env python3
# Ports timed by the signed modes

import argparse
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Ports that no mode times, with the reason
STATIC = {
    "test_mode": "static, changed only while both clocks are low (the interface document, Test mode)",
}


def fail(message):
    print(f"Port modes: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no port table {path}")
    clocks = set()
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "clock":
            clocks.add(fields[1])
            continue
        match = re.fullmatch(r"port (\S+) setup (none|-?[0-9.]+) hold (none|-?[0-9.]+)", line)
        if not match:
            fail(f"{path} line {number} is not a port line: {line!r}")
        ports[match.group(1)] = {"setup": match.group(2), "hold": match.group(3)}
    if not ports:
        fail(f"{path} lists no port")
    return clocks, ports


def read_enable(path):
    if not path.is_file():
        fail(f"no scan enable figures {path}")
    checks = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"scan_en (setup|hold) none pins (\d+) missing (\d+)", line)
        if match:
            checks[match.group(1)] = None
            continue
        match = re.fullmatch(r"scan_en (setup|hold) (-?[0-9.]+) pins (\d+) missing (\d+) "
                             r"earliest (-?[0-9.]+) latest (-?[0-9.]+)", line)
        if not match:
            fail(f"{path}: unread line {line!r}")
        checks[match.group(1)] = {"slack": float(match.group(2)), "pins": int(match.group(3)),
                                  "missing": int(match.group(4)), "earliest": float(match.group(5)),
                                  "latest": float(match.group(6))}
    if set(checks) != {"setup", "hold"}:
        fail(f"{path} lacks a setup or a hold line")
    return checks


def unread_inputs(config):
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry["names"])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path, help="folder of the port timing tables")
    parser.add_argument("--config", type=Path, default=Path("signoff/gpm_array.toml"))
    arguments = parser.parse_args()

    config = tomllib.loads(arguments.config.read_text())
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        fail(f"{arguments.config} names no mode")
    unread = unread_inputs(config)
    print(f"Port modes: signed modes {', '.join(modes)}, corners {', '.join(CORNERS)}")

    # Ports with a setup and a hold path in some mode, at each corner
    failures = 0
    for corner in CORNERS:
        clocks = set()
        timed = {}
        for mode in modes:
            mode_clocks, ports = read_table(arguments.tables / f"ports_{mode}_{corner}_drivers.txt")
            clocks |= mode_clocks
            for port, slacks in ports.items():
                entry = timed.setdefault(port, {"setup": [], "hold": []})
                for check in ("setup", "hold"):
                    if slacks[check] != "none":
                        entry[check].append(mode)
        for port in sorted(timed):
            if port in clocks:
                continue
            base = port.split("[")[0]
            missing = [check for check in ("setup", "hold") if not timed[port][check]]
            if base in STATIC or port in unread or base in unread:
                reason = STATIC.get(base, "unread input that the interface defines as ignored")
                if missing:
                    print(f"Port modes: NONE {corner} {port} {' and '.join(missing)}, {reason}")
                continue
            if missing:
                print(f"Port modes: FAIL, {corner} {port} has no timed {' or '.join(missing)} path in any signed mode")
                failures += 1
        if "scan_en" not in timed:
            fail(f"the {corner} tables have no scan_en line")
        print(f"Port modes: {corner} scan_en setup in {', '.join(timed['scan_en']['setup']) or 'no mode'}, "
              f"hold in {', '.join(timed['scan_en']['hold']) or 'no mode'}")

        # The scan enable at every SE pin wherever a mode times it
        for mode in modes:
            if mode == "func":
                continue
            for check, figures in read_enable(arguments.tables / f"scan_enable_{mode}_{corner}.txt").items():
                if figures is None:
                    continue
                print(f"Port modes: {corner} {mode} scan_en {check} slack {figures['slack']:.1f} ps, "
                      f"{figures['pins'] - figures['missing']} of {figures['pins']} SE pins, "
                      f"arrival {figures['earliest']:.1f} to {figures['latest']:.1f} ps after the port")
                if figures["missing"]:
                    print(f"Port modes: FAIL, {corner} {mode}: {figures['missing']} SE pins without a timed "
                          f"scan_en {check} path")
                    failures += 1

    if failures:
        print(f"Port modes: FAIL, {failures} checks missed")
        return 1
    print("Port modes: PASS, every port is timed in a signed mode at every corner but those listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
