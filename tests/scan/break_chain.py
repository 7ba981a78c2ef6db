"""Copy of a netlist with one scan flop's SI tied low, for the flush test's failing run.

usage: python3 break_chain.py NETLIST OUT INSTANCE
"""
import re
import sys

netlist, out, instance = sys.argv[1:4]
text = open(netlist).read()

# the instance as the netlist names it: escaped, with the odb's backslashes dropped
name = instance.replace("\\", "")
start = text.find(" \\" + name + " ")
if start < 0:
    sys.exit("break_chain: no instance " + name)
end = text.index(";", start)
cell = text[start:end]
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
if count != 1:
    sys.exit("break_chain: %s has %d SI pins" % (name, count))
open(out, "w").write(text[:start] + broken + text[end:])
print("break_chain: SI of %s tied low" % name)
