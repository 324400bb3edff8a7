#!/usr/bin/env python3
"""Copies a flat netlist with one output port turned into a plain wire."""

import re
import sys

netlist, port = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r",\s*\b%s\b" % re.escape(port), "", header)
header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
text = header + text[header_end:]
text = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s;" % re.escape(port), r"\1wire\2 %s;" % port, text, count=1, flags=re.M)
sys.stdout.write(text)
