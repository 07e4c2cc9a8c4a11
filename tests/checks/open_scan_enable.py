import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the hundredth scan flop in the netlist takes its scan enable from a constant 0
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\(", text, re.MULTILINE))
if len(flops) < 100:
    sys.exit(f"only {len(flops)} scan flops in {source}")
flop = flops[99]
enable = re.compile(r"\.SE\([^)]*\)")
connection = enable.search(text, flop.end())
if connection is None or text.find(";", flop.end()) < connection.start():
    sys.exit(f"{flop.group(1)} has no SE connection")
text = text[:connection.start()] + ".SE(1'b0)" + text[connection.end():]
open(target, "w").write(text)
print(f"{target}: scan enable of {flop.group(1)} tied low")
