"""Copy of a netlist whose top module no longer has one output port; the port becomes an
inner wire. The equivalence job compares the scan outputs nowhere, since synthesis ties
them low and the flow stitches the chains to them.

usage: python3 drop_output.py NETLIST OUT MODULE PORT
"""
import re
import sys

netlist, out, module, port = sys.argv[1:5]
text = open(netlist).read()

start = re.search(r"^module %s\s*\(" % re.escape(module), text, re.M)
if not start:
    sys.exit("drop_output: no module " + module)
header_end = text.index(");", start.end())
ports = [name.strip() for name in text[start.end():header_end].split(",")]
if port not in ports:
    sys.exit("drop_output: %s has no port %s" % (module, port))
ports.remove(port)
header = ",\n    ".join(ports)

body_end = text.index("endmodule", header_end)
body = text[header_end + 2:body_end]
body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
if count != 1:
    sys.exit("drop_output: no declaration of output %s" % port)

open(out, "w").write(text[:start.end()] + header + ");" + body + text[body_end:])
print("drop_output: %s of %s is an inner wire" % (port, module))
