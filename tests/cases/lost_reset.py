#!/usr/bin/env python3
# The resp_valid register of a slice netlist made to hold its own value, reset or not
#   tests/cases/lost_reset.py IN OUT

import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_pipe\.resp_valid\$\S*\s*\(.*?\.D\()([^)]*)(\).*?\.QN\()([^)]*)(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit("no resp_valid register in " + sys.argv[1])
text = text[:match.start()] + match[1] + match[4] + match[3] + match[4] + match[5] + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"D of resp_valid register now on its own QN ({match[4].strip()})")
