#!/usr/bin/env python3
# Hand-off DEF names

import os
import re
import sys

from divider import escape_divider

if len(sys.argv) != 3:
    print("Usage: def_names.py SOURCE.def TARGET.def")
    sys.exit(2)
source, target = sys.argv[1:]
print(f"DEF: escaping the names of {source}")

DIVIDER = re.compile(r'^\s*DIVIDERCHAR\s+"(.)"\s*;\s*$')
TOKEN = re.compile(r"\S+")


class DefError(Exception):
    pass


# Escape the divider in every name after the DIVIDERCHAR statement. The
# block is flat, so a divider in a name is a character of it, as in the
# netlist and the hand-off SPEF, and a reader that splits names at the
# divider would look for instances that do not exist. No other DEF token
# holds the divider, so one inside a quoted string stops the script.
divider = None
escaped = 0
line_number = 0
ended = False
try:
    with open(source) as text, open(target + ".partial", "w") as output:
        for line in text:
            line_number += 1
            match = DIVIDER.match(line)
            if match:
                if divider is not None:
                    raise DefError("a second DIVIDERCHAR statement")
                divider = match[1]
                output.write(line)
                continue
            if line.strip() == "END DESIGN":
                ended = True
            if divider is None or divider not in line:
                output.write(line)
                continue

            def rewrite(token):
                global escaped
                name = token[0]
                if '"' in name:
                    raise DefError(f"the divider stands in a quoted string: {name}")
                try:
                    new = escape_divider(name, divider)
                except ValueError as error:
                    raise DefError(str(error))
                if new != name:
                    escaped += 1
                return new

            output.write(TOKEN.sub(rewrite, line))
        if divider is None:
            raise DefError("no DIVIDERCHAR statement")
        if not ended:
            raise DefError("no END DESIGN")
except OSError as error:
    print(f"DEF: FAIL, cannot read or write: {error}")
    sys.exit(1)
except DefError as error:
    os.remove(target + ".partial")
    print(f"DEF: FAIL, {source} line {line_number}: {error}")
    sys.exit(1)

os.replace(target + ".partial", target)
print(f"DEF: wrote {target}, {escaped} names with the divider {divider} escaped")
