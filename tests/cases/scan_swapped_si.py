#!/usr/bin/env python3
# Bad netlist: two adjacent flops of one chain with their SI nets swapped
# expect: flops and the netlist has
import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()
flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S))
pins = [dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", flop.group(2))) for flop in flops]
driver = {pin["QN"]: index for index, pin in enumerate(pins) if "QN" in pin}

for second, pin in enumerate(pins):
    first = driver.get(pin.get("SI"))
    if first is not None and first != second:
        break
else:
    sys.exit("scan_swapped_si: no flop whose SI is another flop's QN")

# rewrite the later instance first so that the earlier offsets hold
edits = []
for index, net in ((first, pins[second]["SI"]), (second, pins[first]["SI"])):
    match = flops[index]
    body = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({net})", match.group(2))
    edits.append((match.start(2), match.end(2), body))
for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
open(bad, "w").write(text)
print(f"scan_swapped_si: SI of {flops[first].group(1).strip()} and {flops[second].group(1).strip()} swapped")
