#!/usr/bin/env python3
# =============================================================================
# macro_views.py : macro timing views without placeholder power
# =============================================================================

import re
import sys

# The kit's macro views carry placeholder internal and leakage power. The
# specification gives each macro's power for the drop analysis instead, so the
# views read by sign-off keep their timing and drop their power groups.

if len(sys.argv) != 3:
    sys.exit("usage: macro_views.py KIT_LIBERTY OUT_LIBERTY")

source, target = sys.argv[1:]
text = open(source).read()

pieces = []
position = 0
removed = 0
for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    index = match.end() - 1
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    pieces.append(text[position:match.start()])
    position = index + 1
    removed += 1
pieces.append(text[position:])
text = "".join(pieces)

text, leakage = re.subn(r"(?<!\w)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", text)
if removed == 0 or leakage != 1:
    sys.exit(f"{source}: expected internal power groups and one cell leakage, found {removed} and {leakage}")

with open(target, "w") as out:
    out.write(f"/* Written by checks/macro_views.py from {source.split('/')[-1]}: power groups removed */\n")
    out.write(text)
print(f"{target}: {removed} internal power groups removed, leakage set to 0")
