# Output port removal from a netlist copy

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# drop the name from the module header
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_port: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"remove_port: {source} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

# keep the net as a wire
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
print(f"remove_port: {port} taken off {target}")
