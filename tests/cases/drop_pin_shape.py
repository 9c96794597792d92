#!/usr/bin/env python3
"""Abstract with one pin's shapes or every pin deleted"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--pin")
choice.add_argument("--every-pin", action="store_true")
arguments = parser.parse_args()

text = open(arguments.source).read()

# Delete every PIN block, supplies included
if arguments.every_pin:
    text, count = re.subn(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    open(arguments.target, "w").write(text)
    print(f"{arguments.target}: {count} pins deleted")
    sys.exit(0 if count else 1)

# Delete the shapes of one pin, keeping its PORT
start = text.find(f"  PIN {arguments.pin}\n")
if start < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
end = text.find(f"  END {arguments.pin}\n", start)
emptied, count = re.subn(r"^\s*(?:RECT|POLYGON)\b[^;]*;\n", "", text[start:end], flags=re.M)
if not count:
    sys.exit(f"pin {arguments.pin} has no shapes")
open(arguments.target, "w").write(text[:start] + emptied + text[end:])
print(f"{arguments.target}: {count} shapes of {arguments.pin} deleted")
