import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the reset value of out_last, so that it stays unknown until the first beat
pattern = re.compile(r"^\s*out_last <= 1'b0;\n", re.MULTILINE)
text, count = pattern.subn("", text, count=1)
if count != 1:
    sys.exit(f"no reset of out_last in {source}")
open(target, "w").write(text)
print(f"{target}: out_last left without a reset")
