#!/usr/bin/env python3
"""Prints the [frozen] exceptions of an ECO's sign-off configuration: the
gates that the ECO removed (its report eco_removed.rpt), one name a line as
TOML strings. Usage: frozen_except.py build/dm_top/ECO/reports/eco_removed.rpt"""

import re
import sys

names = []
for line in open(sys.argv[1]):
    line = line.strip()
    if not line:
        continue
    match = re.match(r"^\{?(.+?)\}?\s+(\S+)$", line)
    if not match:
        sys.exit(f"frozen_except: unreadable line: {line}")
    names.append(match.group(1).replace("\\", ""))
if not names:
    sys.exit("frozen_except: no removed gate in the report")
names.sort()
for start in range(0, len(names), 6):
    print("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
