#!/usr/bin/env python3
# Hand-off SPEF names

import os
import re
import sys

from divider import escape_divider

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
REQUIRED_KEYS = {"*SPEF", "*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"}
VALUE = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?(:-?[0-9.]+(e[-+]?[0-9]+)?:-?[0-9.]+(e[-+]?[0-9]+)?)?$", re.IGNORECASE)
INDEX = re.compile(r"^\*(\d+)(.*)$")


class SpefError(Exception):
    pass


def usage():
    print("Usage: spef_names.py SOURCE.spef TARGET.spef")
    sys.exit(2)


if len(sys.argv) != 3:
    usage()
source, target = sys.argv[1:]
print(f"SPEF: escaping the names of {source}")

header = {}
names = {}
escaped_names = 0
nets = 0
line_number = 0


# Escape every divider inside a name. The block is flat, so a divider in a
# name is a character of the name, as in the netlist's escaped identifiers,
# and never a level of hierarchy. A reader that finds names by path needs it
# escaped, or it looks for an instance that does not exist.
def escape(name):
    global escaped_names
    try:
        escaped = escape_divider(name, header["*DIVIDER"])
    except ValueError as error:
        raise SpefError(str(error))
    if escaped != name:
        escaped_names += 1
    return escaped


# Escape a name or node reference, after checking that a mapped index exists
def reference(token):
    match = INDEX.match(token)
    if match:
        if match[1] not in names:
            raise SpefError(f"index *{match[1]} is not in the name map")
        return token
    return escape(token)


def value(token):
    if not VALUE.match(token):
        raise SpefError(f"{token} is no value")
    return token


try:
    spef = open(source)
except OSError as error:
    print(f"SPEF: FAIL, cannot read {source}: {error.strerror}")
    sys.exit(1)

with spef, open(target + ".partial", "w") as output:
    try:
        section = "header"
        net = None
        for line in spef:
            line_number += 1
            words = line.split()
            if not words or words[0].startswith("//"):
                output.write(line)
                continue
            keyword = words[0]
            rewritten = None

            # Header
            if section == "header" and keyword in HEADER_KEYS:
                if len(words) < 2:
                    raise SpefError(f"{keyword} has no value")
                header[keyword] = words[1]
                output.write(line)
                continue
            if section == "header":
                missing = REQUIRED_KEYS - header.keys()
                if missing:
                    raise SpefError(f"the header lacks {', '.join(sorted(missing))}")
                if len(header["*DIVIDER"]) != 1 or header["*DIVIDER"] in (header["*DELIMITER"], "\\"):
                    raise SpefError(f"divider {header['*DIVIDER']} with delimiter {header['*DELIMITER']}")
                section = "body"

            # Sections outside the nets
            if keyword in ("*NAME_MAP", "*PORTS"):
                if net is not None or nets:
                    raise SpefError(f"{keyword} after the nets")
                section = keyword
                output.write(line)
                continue
            if keyword in ("*POWER_NETS", "*GROUND_NETS"):
                rewritten = [keyword] + [escape(word) for word in words[1:]]
            elif keyword == "*D_NET":
                if net is not None:
                    raise SpefError(f"net {net} has no *END")
                if len(words) != 3:
                    raise SpefError("*D_NET takes a name and a capacitance")
                net = words[1]
                section = "*D_NET"
                rewritten = [keyword, reference(words[1]), value(words[2])]
            elif keyword.startswith("*") and not INDEX.match(keyword) and keyword not in ("*CONN", "*CAP", "*RES", "*INDUC", "*P", "*I", "*END"):
                raise SpefError(f"{keyword} is not supported")

            # Name map and ports
            elif section == "*NAME_MAP":
                if len(words) != 2 or not INDEX.match(keyword) or INDEX.match(keyword)[2]:
                    raise SpefError("a name map entry is an index and a name")
                names[keyword[1:]] = True
                rewritten = [keyword, escape(words[1])]
            elif section == "*PORTS":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise SpefError("a port is a name and a direction")
                rewritten = [reference(keyword)] + words[1:]

            # Nets: connections, capacitances, resistances and the end
            elif section in ("*D_NET", "*CONN", "*CAP", "*RES", "*INDUC"):
                if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword
                    output.write(line)
                    continue
                if keyword == "*END":
                    net = None
                    nets += 1
                    section = "body"
                    output.write(line)
                    continue
                if section == "*CONN" and keyword in ("*P", "*I"):
                    if len(words) < 3 or words[2] not in ("I", "O", "B"):
                        raise SpefError(f"a connection of net {net} is a name and a direction")
                    rewritten = [keyword, reference(words[1])] + words[2:]
                elif section == "*CAP" and keyword.isdigit() and len(words) in (3, 4):
                    rewritten = [keyword] + [reference(word) for word in words[1:-1]] + [value(words[-1])]
                elif section in ("*RES", "*INDUC") and keyword.isdigit() and len(words) == 4:
                    rewritten = [keyword, reference(words[1]), reference(words[2]), value(words[3])]
                else:
                    raise SpefError(f"unexpected line in {section} of net {net}")
            else:
                raise SpefError(f"unexpected line in {section}")

            if rewritten != words:
                output.write(" ".join(rewritten) + "\n")
            else:
                output.write(line)

        if net is not None:
            raise SpefError(f"net {net} has no *END")
        if not nets:
            raise SpefError("no nets")
    except SpefError as error:
        output.close()
        os.remove(target + ".partial")
        print(f"SPEF: FAIL, {source} line {line_number}: {error}")
        sys.exit(1)

os.replace(target + ".partial", target)
print(f"SPEF: wrote {target}, {nets} nets, {len(names)} mapped names, "
      f"{escaped_names} names with the divider {header['*DIVIDER']} escaped")
