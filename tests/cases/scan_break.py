#!/usr/bin/env python3
"""Copy a netlist with one fault that the scan shift check must catch.

si-loop: the named flop takes its scan input from its own output.
se-low: the named flop has its scan enable tied low.
gate-low: the named clock gate has its test enable tied low.
attribute: an attribute, which the check does not read, precedes the named instance.
"""

import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("si-loop", "se-low", "gate-low", "attribute"):
    sys.exit("usage: scan_break.py si-loop|se-low|gate-low|attribute INSTANCE NETLIST COPY")
mode, instance, source, copy = sys.argv[1:]

with open(source) as handle:
    text = handle.read()

# the instance, escaped or not, up to the end of its statement
pattern = r"^(\s*\w+\s+)(\\?" + re.escape(instance) + r"\S*\s*\()([^;]*;)"
match = re.search(pattern, text, re.M)
if match is None:
    sys.exit(f"scan_break.py: no instance {instance} in {source}")
head, name, body = match.groups()

if mode in ("si-loop", "se-low"):
    output = re.search(r"\.QN\(([^()]*)\)", body)
    if output is None or ".SI(" not in body:
        sys.exit(f"scan_break.py: {instance} is not a scan flop")
    if mode == "si-loop":
        body = re.sub(r"\.SI\([^()]*\)", f".SI({output.group(1)})", body)
    else:
        body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
elif mode == "gate-low":
    if ".GCLK(" not in body:
        sys.exit(f"scan_break.py: {instance} is not a clock gate")
    body = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", body)
else:
    head = head.replace(head.lstrip(), "(* keep *) " + head.lstrip())

with open(copy, "w") as handle:
    handle.write(text[:match.start()] + head + name + body + text[match.end():])
print(f"{copy}: {instance} {mode}")
