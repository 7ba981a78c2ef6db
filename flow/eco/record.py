# The record of one ECO: the patch's cells by type against the spares used, the nets
# rerouted, and the frozen figures and verdict of its sign-off run.
# python3 record.py ECO_FOLDER SIGNOFF_FOLDER

import json
import os
import re
import sys

folder, signoff = sys.argv[1:3]
cells = dict(line.split() for line in open(os.path.join(folder, "patch", "patch_cells.txt")))
used = json.load(open(os.path.join(folder, "layout", "spares_used.json")))
masters = {}
for line in open(os.path.join(folder, "layout", "eco_unrouted.def")):
    match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)", line)
    if match:
        masters[match.group(1)] = match.group(2)
    if line.startswith("END COMPONENTS"):
        break
spares = {}
for element, spare in used["spares"].items():
    spares[masters[spare]] = spares.get(masters[spare], 0) + 1
flops = sum(1 for element in used["spares"] if element.startswith("register "))

print(f"record: {os.path.basename(folder)}")
print(f"{'cell':24s} {'patch':>6s} {'spares used':>12s}")
for cell in sorted(set(cells) | set(spares)):
    patch = int(cells.get(cell, flops if cell.startswith("SDFH") else 0))
    if patch or spares.get(cell):
        print(f"{cell:24s} {patch:6d} {spares.get(cell, 0):12d}")
print(f"spares: {', '.join(f'{e} on {s}' for e, s in sorted(used['spares'].items()))}")
print(f"nets rerouted ({len(used['nets'])}): {' '.join(used['nets'])}")
report = os.path.join(signoff, "report.json")
if os.path.isfile(report):
    data = json.load(open(report))
    figures = data.get("figures", {})
    frozen = {k: figures[k] for k in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")
              if k in figures}
    print(f"sign-off {signoff}: {data.get('verdict')}; frozen figures {frozen}")
else:
    print(f"sign-off {signoff}: no report")
