#!/usr/bin/env python3
import re
import sys

# The equivalence check compares designs without the scan outputs, which the
# RTL ties low and the layout stitches to the chains. The port becomes an
# internal wire of the netlist's copy.
if len(sys.argv) != 4:
    sys.exit("usage: remove_port.py PORT IN.v OUT.v")
port, source, target = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
header, count = re.subn(rf"\s*\b{port}\b\s*,", "", header, count=1)
if count == 0:
    header, count = re.subn(rf",\s*\b{port}\b\s*$", "", header, count=1)
body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){port}\s*;", rf"\1wire\2{port};",
                         text[header_end:], count=1, flags=re.M)
if count == 0 or declared == 0:
    sys.exit(f"{source}: port {port} not found")
open(target, "w").write(header + body)
