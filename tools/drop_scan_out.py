#!/usr/bin/env python3
"""Copy a netlist with the scan outputs turned into plain wires."""
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_scan_out: no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"drop_scan_out: {top} has no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_scan_out: no output declaration of scan_out in {source}")
open(target, "w").write(text)
print(f"drop_scan_out: {target} written without the port scan_out")
