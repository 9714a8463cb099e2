import re
import sys

from common import read_text

# turns an output port of a netlist's top module into an inner net, for a
# comparison with a reference that lacks the port
source, target, top, port = sys.argv[1:]
text = read_text(source, "netlist")
match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"{source} has no module {top}")
names = [name.strip() for name in match[1].split(",")]
if port not in names:
    sys.exit(f"{source}: {top} has no port {port}")
header = f"module {top} (" + ",\n    ".join(name for name in names if name != port) + ");"
text = text[:match.start()] + header + text[match.end():]
text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")
with open(target, "w") as stream:
    stream.write(text)
