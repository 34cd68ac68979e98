#!/usr/bin/env python3
# SRAM Liberty views without power

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram_256x64")

# The power groups and attributes that the copies lose
POWER_GROUPS = {
    "internal_power",
    "leakage_power",
    "switching_power",
    "power_lut_template",
    "dynamic_current",
    "leakage_current",
}
POWER_ATTRIBUTES = {
    "cell_leakage_power",
    "default_cell_leakage_power",
    "default_leakage_power_density",
}

TOKEN = re.compile(
    r"""(?P<space>\s+|\\\n)
      | (?P<comment>/\*.*?\*/|//[^\n]*)
      | (?P<string>"(?:\\.|[^"\\])*")
      | (?P<punct>[(){}:;,])
      | (?P<word>[^\s(){}:;,"]+)""",
    re.VERBOSE | re.DOTALL,
)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read Liberty at offset {position}")
        if match.lastgroup not in ("space", "comment"):
            tokens.append((match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def power_spans(text):
    """Return (start, end) offsets of every power group and attribute."""
    tokens = tokenize(text)
    spans = []
    index = 0
    while index < len(tokens):
        name, start, _ = tokens[index]
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""

        # Simple attribute: name : value ;
        if following == ":":
            end_index = index + 2
            while end_index < len(tokens) and tokens[end_index][0] not in (";", "}"):
                if text.count("\n", tokens[end_index - 1][2], tokens[end_index][1]):
                    break
                end_index += 1
            if end_index < len(tokens) and tokens[end_index][0] == ";":
                end = tokens[end_index][2]
                end_index += 1
            else:
                end = tokens[end_index - 1][2]
            if name in POWER_ATTRIBUTES:
                spans.append((start, end))
            index = end_index
            continue

        # Group or complex attribute: name ( args ) { ... } or name ( args ) ;
        if following == "(":
            close = index + 2
            while tokens[close][0] != ")":
                close += 1
            after = close + 1
            if after < len(tokens) and tokens[after][0] == "{":
                depth = 0
                end_index = after
                while True:
                    if tokens[end_index][0] == "{":
                        depth += 1
                    elif tokens[end_index][0] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    end_index += 1
                if name in POWER_GROUPS:
                    spans.append((start, tokens[end_index][2]))
                    index = end_index + 1
                else:
                    index = after + 1
                continue
            if after < len(tokens) and tokens[after][0] == ";":
                after += 1
            index = after
            continue

        index += 1
    return spans


def remove_spans(text, spans):
    """Cut the spans out, with their lines where nothing else stands on them."""
    pieces = []
    cursor = 0
    for start, end in spans:
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        line_end = text.find("\n", end)
        if line_end == -1:
            line_end = len(text)
        if text[end:line_end].strip() == "":
            end = min(line_end + 1, len(text))
        pieces.append(text[cursor:start])
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces)


def strip_power(text):
    return remove_spans(text, power_spans(text))


def main():
    parser = argparse.ArgumentParser(description="Write the fakeram Liberty views without power groups.")
    default_kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser.add_argument("--kit", type=Path, default=default_kit, help="folder of the kit's Liberty files")
    parser.add_argument("--out", type=Path, default=Path("build/views"), help="folder for the copies")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        source = arguments.kit / f"{macro}.lib"
        target = arguments.out / f"{macro}.lib"
        text = source.read_text()
        spans = power_spans(text)
        if not spans:
            sys.exit(f"error: {source} holds no power group, so the kit is not the one expected")
        stripped = remove_spans(text, spans)
        remaining = power_spans(stripped)
        if remaining:
            sys.exit(f"error: {len(remaining)} power constructs left in the copy of {source}")
        target.write_text(stripped)
        print(f"wrote {target}: {len(spans)} power groups and attributes removed")


if __name__ == "__main__":
    main()
