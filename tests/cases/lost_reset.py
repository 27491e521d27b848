#!/usr/bin/env python3
# The resp_valid register of a slice netlist made to hold its own value, reset or not
#   tests/cases/lost_reset.py IN OUT

import re
import sys

text = open(sys.argv[1]).read()

# Netlists differ in pin order (synthesis writes D before QN, OpenROAD QN before D).
instance = re.compile(r"\\u_pipe\.resp_valid\$\S*\s*\((.*?)\);", re.S)
match = instance.search(text)
if not match:
    sys.exit("no resp_valid register in " + sys.argv[1])
pins = match[1]
output = re.search(r"\.QN\(\s*([^)]*?)\s*\)", pins)
data = re.search(r"\.D\(\s*([^)]*?)\s*\)", pins)
if not output or not data:
    sys.exit("resp_valid register has no D or QN connection")
pins = pins[:data.start()] + f".D({output[1]})" + pins[data.end():]
text = text[:match.start(1)] + pins + text[match.end(1):]
open(sys.argv[2], "w").write(text)
print(f"D of resp_valid register now on its own QN ({output[1]})")
