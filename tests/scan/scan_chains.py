#!/usr/bin/env python3
# Scan chain record against a netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
CHAIN_LINE = re.compile(r"^chain (\d+) (\d+) (\d+)$")


def read_record(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            current = int(match.group(1))
            if current in chains:
                sys.exit(f"scan_chains: {path}:{number}: chain {current} is recorded twice")
            chains[current] = {"length": int(match.group(2)), "parity": int(match.group(3)), "flops": []}
        elif line.startswith(" ") and current is not None:
            chains[current]["flops"].append(line.strip())
        else:
            sys.exit(f"scan_chains: {path}:{number}: cannot read '{line}'")
    return chains


def read_scan_flops(path):
    names = []
    for match in SCAN_FLOP.finditer(path.read_text()):
        name = match.group(2)
        names.append(name[1:] if name.startswith("\\") else name)
    return names


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain record against a netlist and write the bench's inputs")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("record", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    for path in (args.netlist, args.record):
        if not path.is_file():
            sys.exit(f"scan_chains: FAIL, {path} is missing")

    # Read both sides
    print(f"scan_chains: reading {args.record}")
    chains = read_record(args.record)
    print(f"scan_chains: reading {args.netlist}")
    netlist_flops = read_scan_flops(args.netlist)
    print(f"scan_chains: {len(netlist_flops)} scan flip-flops in the netlist")

    faults = []
    if sorted(chains) != list(range(args.chains)):
        faults.append(f"chains recorded: {sorted(chains)}, expected 0 to {args.chains - 1}")

    # Each recorded length and parity must follow from the flip-flops listed under it,
    # since every scan flip-flop inverts and nothing else on a chain does
    for chain, entry in sorted(chains.items()):
        listed = len(entry["flops"])
        if entry["length"] != listed:
            faults.append(f"chain {chain} records length {entry['length']} but lists {listed} flip-flops")
        if entry["parity"] != listed % 2:
            faults.append(f"chain {chain} records parity {entry['parity']} for {listed} inverting stages")

    # Every scan flip-flop of the netlist is on exactly one chain
    recorded = [name for entry in chains.values() for name in entry["flops"]]
    total = sum(entry["length"] for entry in chains.values())
    if total != len(netlist_flops):
        faults.append(f"recorded lengths add up to {total}, the netlist has {len(netlist_flops)} scan flip-flops")
    seen = set(recorded)
    repeated = sorted(name for name, count in Counter(recorded).items() if count > 1)
    if repeated:
        faults.append(f"{len(repeated)} flip-flops recorded twice, first {repeated[0]}")
    unknown = sorted(seen - set(netlist_flops))
    if unknown:
        faults.append(f"{len(unknown)} recorded flip-flops are not scan flip-flops of the netlist, first {unknown[0]}")
    missing = sorted(set(netlist_flops) - seen)
    if missing:
        faults.append(f"{len(missing)} scan flip-flops of the netlist are on no chain, first {missing[0]}")

    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}")
        print("scan_chains: FAIL")
        return 1

    # Write the lengths and parities for the bench
    args.out_dir.mkdir(parents=True, exist_ok=True)
    with open(args.out_dir / "chains.txt", "w") as out:
        for chain, entry in sorted(chains.items()):
            out.write(f"{chain} {entry['length']} {entry['parity']}\n")

    # Write the state of each chain, position 0 next to scan_in, for the bench to read
    longest = max(entry["length"] for entry in chains.values())
    with open(args.out_dir / "scan_state.svh", "w") as out:
        out.write(f"localparam int RECORDED_LONGEST = {longest};\n\n")
        for chain, entry in sorted(chains.items()):
            pins = ",\n  ".join(f"dut.{escaped(name)}.QN" for name in reversed(entry["flops"]))
            out.write(f"wire [{entry['length'] - 1}:0] chain_state_{chain} = {{\n  {pins}}};\n\n")
        out.write("function automatic logic recorded_state(int chain, int position);\n")
        out.write("  case (chain)\n")
        for chain in sorted(chains):
            out.write(f"    {chain}: return chain_state_{chain}[position];\n")
        out.write("    default: return 1'bx;\n  endcase\nendfunction\n")

    lengths = [entry["length"] for entry in chains.values()]
    print(f"scan_chains: {len(chains)} chains of {min(lengths)} to {max(lengths)}, {total} flip-flops, record consistent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
