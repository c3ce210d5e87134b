"""Copy a flat netlist with one output port turned into a plain wire, for a reference that lacks the port."""
import re
import sys

port, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", rf"wire \1{port};", text)
if count != 1:
    sys.exit(f"{source}: found {count} declarations of output {port}")
with open(target, "w") as handle:
    handle.write(text)
