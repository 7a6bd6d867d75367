#!/usr/bin/env python3
# The equivalence check compares no scan output, which the RTL ties low: the copy of the netlist keeps
# the chains but makes scan_out an inner wire.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()
header, end, body = text.partition(');')
header, count = re.subn(r',\s*scan_out\b', '', header)
body, declared = re.subn(r'\boutput\s+\[7:0\]\s+scan_out\s*;', 'wire [7:0] scan_out;', body, count=1)
if count != 1 or declared != 1:
    sys.exit('%s: scan_out is not an output port of the top' % source)
with open(target, 'w') as copy:
    copy.write(header + end + body)
