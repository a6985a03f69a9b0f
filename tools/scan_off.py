#!/usr/bin/env python3
# Scan-disabled copy of a netlist

import re
import sys

# Tie the scan inputs of the scan flops low, drop the lockup latches and
# reconnect the scan-out stubs to ground, so that the copy shows the design
# with scan enable held at 0 and no chain at the scan outputs.
source = open(sys.argv[1]).read()
statements = re.split(r"(?<=;)", source)
output = []
flops = latches = stubs = 0
for statement in statements:
    head = statement.lstrip()
    if head.startswith("sg13g2_sdfrbpq_1 "):
        statement = re.sub(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", statement)
        statement = re.sub(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", statement)
        flops += 1
    elif head.startswith("sg13g2_dllrq_1 "):
        latches += 1
        continue
    elif head.startswith("sg13g2_buf_1 ") and re.search(r"(u_scan_out_\d+|g_scan_out\\?\[\d+\\?\]\.u_scan_out)\s", head):
        statement = re.sub(r"\.A\s*\([^()]*\)", ".A(1'b0)", statement)
        stubs += 1
    output.append(statement)
open(sys.argv[2], "w").write("".join(output))
print(f"scan off: {flops} scan flops tied, {latches} lockup latches dropped, {stubs} scan-out stubs grounded")
