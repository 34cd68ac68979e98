#!/usr/bin/env python3
# The flow's DRC deck on windows of two layouts, and the markers that only the second has

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def fail(message):
    print(f"Window DRC: FAIL, {message}")
    sys.exit(1)


# Cut the window out of a GDS, clipping the shapes at its edge
def clip(gds, top, window, out):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    box = db.DBox(*window).to_itype(layout.dbu)
    clipped = layout.clip(cell.cell_index(), box)
    layout.cell(clipped).name = top + "_window"
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(out, options)


# Markers of a report database by rule, each with its geometry as text
def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    found = Counter()
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = tuple(value.text for value in item.iter("value"))
        found[(rule, values)] += 1
    return found


def run_window(arguments, deck, label, gds, index, window):
    window_gds = os.path.join(arguments.out, f"{label}_{index}.gds")
    report = os.path.join(arguments.out, f"{label}_{index}.lyrdb")
    log = os.path.join(arguments.out, f"{label}_{index}.log")
    clip(gds, arguments.top, window, window_gds)
    with open(log, "w") as out:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={window_gds}",
                                 "-rd", f"report_file={report}"], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "DECK FINISHED" not in open(log).read():
        fail(f"the deck did not finish on {window_gds}, see {log}")
    return markers(report)


def main():
    parser = argparse.ArgumentParser(description="run the flow's DRC deck on windows of two layouts")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--top", required=True)
    parser.add_argument("--windows", required=True, help="boxes in um, one a line: x0 y0 x1 y1")
    parser.add_argument("--margin", type=float, default=1.0, help="um added around each box")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stock", help="a sign-off run's drc folder: new markers of the rules that its run found "
                                        "only as stock markers do not fail")
    parser.add_argument("base_gds")
    parser.add_argument("final_gds")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    for path in (arguments.deck, arguments.base_gds, arguments.final_gds, arguments.windows):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    windows = []
    for number, line in enumerate(open(arguments.windows), 1):
        words = line.split()
        if not words:
            continue
        try:
            x0, y0, x1, y1 = (float(word) for word in words)
        except ValueError:
            fail(f"{arguments.windows}:{number}: cannot read '{line.strip()}'")
        windows.append((x0 - arguments.margin, y0 - arguments.margin, x1 + arguments.margin, y1 + arguments.margin))
    if not windows:
        fail(f"no window in {arguments.windows}")

    # Rules that sign-off counts as stock, from a run that judged no violation
    stock = set()
    if arguments.stock:
        report = os.path.join(os.path.dirname(os.path.abspath(arguments.stock.rstrip("/"))), "report.json")
        listed = os.path.join(arguments.stock, "violations.txt")
        try:
            checks = json.load(open(report))["checks"]
            drc = [check for check in checks if check.get("name") == "drc"] if isinstance(checks, list) else [checks["drc"]]
            judged = drc[0]["figures"]["drc_violations"]["value"]
            stock = {line.split()[0] for line in open(listed) if line.strip()}
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            fail(f"cannot read the stock rules from {report} and {listed}: {error}")
        if judged != 0:
            fail(f"the sign-off run in {arguments.stock} judged {judged} violations, so its markers are not all stock")
        print(f"window_drc: {len(stock)} rules that sign-off's run counted as stock: {', '.join(sorted(stock))}")

    # The deck is kept in an XML macro. Each small window runs flat, on one core.
    text = ElementTree.parse(arguments.deck).findtext("text")
    if not text or "source($in_gds)" not in text:
        fail(f"{arguments.deck} holds no deck that reads $in_gds")
    deck = os.path.join(arguments.out, "deck.drc")
    with open(deck, "w") as out:
        out.write(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
                  + '\nputs "DECK FINISHED"\n')

    print(f"window_drc: {len(windows)} windows of {arguments.base_gds} and {arguments.final_gds}", flush=True)
    jobs = [(label, gds, index, window) for index, window in enumerate(windows)
            for label, gds in (("base", arguments.base_gds), ("final", arguments.final_gds))]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_window(arguments, deck, *job), jobs))
    found = {"base": Counter(), "final": Counter()}
    new = Counter()
    for (label, _, index, window), result in zip(jobs, results):
        found[label] += result
    for index, window in enumerate(windows):
        base = results[jobs.index(("base", arguments.base_gds, index, window))]
        final = results[jobs.index(("final", arguments.final_gds, index, window))]
        extra = final - base
        new += extra
        print(f"window_drc: window {index} ({' '.join(f'{value:.1f}' for value in window)}): "
              f"{sum(base.values())} markers in the base, {sum(final.values())} in the final layout, {sum(extra.values())} new")
    for label in ("base", "final"):
        rules = Counter(rule for rule, _ in found[label].elements())
        print(f"window_drc: {label}: {sum(rules.values())} markers"
              + (": " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) if rules else ""))
    judged = Counter()
    for (rule, values), count in sorted(new.items()):
        kind = "stock, not judged" if rule in stock else "judged"
        print(f"  new marker {rule} ({kind}): {' '.join(values)[:160]}")
        if rule not in stock:
            judged[(rule, values)] = count
    if judged:
        fail(f"{sum(judged.values())} markers of judged rules in the final layout's windows that the base's lack")
    left = f", {sum(new.values())} new markers of stock rules" if new else ""
    print(f"Window DRC: PASS, {len(windows)} windows, no marker of a judged rule in the final layout that the base "
          f"lacks{left}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
