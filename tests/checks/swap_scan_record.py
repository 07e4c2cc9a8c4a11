import sys

# A copy of a scan chain record with the 100th and 101st flip-flops of chain 3 in each other's place; the scan shift
# netlist writer must find that the record no longer lists the chain in the traced order.
source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
header = next((index for index, line in enumerate(lines) if line.startswith("chain 3 ")), None)
if header is None:
    sys.exit(f"no chain 3 in {source}")
first, second = header + 100, header + 101
if second >= len(lines) or not lines[first].startswith("  ") or not lines[second].startswith("  "):
    sys.exit(f"chain 3 of {source} has fewer than 101 flip-flops")
lines[first], lines[second] = lines[second], lines[first]
open(target, "w").write("\n".join(lines))
print(f"{target}: flip-flops 100 and 101 of chain 3 swapped:{lines[second]} and{lines[first]}")
