"""Copy a netlist with one output port of its top turned into a plain wire, for a reference that lacks the port."""
import re
import sys

port, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# The module whose port list names the port
for header in re.finditer(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S):
    names = [name.strip() for name in header.group(1).split(",")]
    if port in names:
        break
else:
    sys.exit(f"{source}: no module has a port {port}")
end = text.index("endmodule", header.end())
body = text[header.end():end]
body, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", rf"wire \1{port};", body)
if count != 1:
    sys.exit(f"{source}: found {count} declarations of output {port}")

ports = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + ports + text[header.end(1):header.end()] + body + text[end:]
with open(target, "w") as handle:
    handle.write(text)
