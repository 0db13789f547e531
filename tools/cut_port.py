"""Turns an output port of a flat netlist into an inner wire, for an equivalence
check that leaves the scan outputs out: cut_port.py NETLIST PORT > NEW"""
import re
import sys

netlist, port = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header_end = text.index(");") + 2
header = text[:header_end]
cut = re.sub(r",\s*%s\s*\)" % re.escape(port), ")", header, count=1)
if cut == header:
    cut = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
if cut == header:
    sys.exit("cut_port: %s is not in the port list of %s" % (port, netlist))
body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:], count=1)
if count != 1:
    sys.exit("cut_port: no output declaration of %s in %s" % (port, netlist))
sys.stdout.write(cut + body)
