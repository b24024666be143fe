#!/usr/bin/env python3
# Bad netlist: one scan flop with SE tied low, so it captures D while shifting
# expect: bits wrong
import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()
flop = re.search(r"\bSDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S)
if not flop:
    sys.exit("scan_enable_low: no scan flop")
body, count = re.subn(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit("scan_enable_low: no SE pin")
open(bad, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"scan_enable_low: SE of {flop.group(1).strip()} tied low")
