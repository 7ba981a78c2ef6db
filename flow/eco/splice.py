# The routed touched nets spliced into the patched DEF; every other net keeps the base's
# wiring, which is compared net by net.
# python3 splice.py BASE_DEF ECO_UNROUTED_DEF ROUTED_COPY_DEF TOUCHED_NETS OUT_DEF

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_text  # noqa: E402

base_path, unrouted_path, routed_path, touched_path, out = sys.argv[1:6]
base = def_text.Def(base_path)
patched = def_text.Def(unrouted_path)
routed = def_text.Def(routed_path)
touched = set(open(touched_path).read().split())

for net in touched:
    if net not in routed.nets or not routed.nets[net]["wiring"]:
        raise SystemExit(f"splice: the routed copy has no wiring for {net}")
    if sorted(routed.nets[net]["pins"]) != sorted(patched.nets[net]["pins"]):
        raise SystemExit(f"splice: {net} has other pins in the routed copy")
    patched.nets[net]["wiring"] = routed.nets[net]["wiring"]

changed = [n for n in base.order if n not in touched and base.nets[n]["wiring"] != patched.nets[n]["wiring"]]
if changed:
    raise SystemExit(f"splice: {len(changed)} nets outside the patch lost their wiring, such as {changed[0]}")
if set(base.components) != set(patched.components) or any(
        base.components[c] != patched.components[c] for c in base.components):
    raise SystemExit("splice: a cell differs from the base")

start, end = patched.section["NETS"]
with open(out, "w") as handle:
    handle.write("\n".join(patched.lines[:start]) + "\n")
    handle.write(f"NETS {len(patched.order)} ;\n")
    for net in patched.order:
        handle.write(patched.net_text(net) + "\n")
    handle.write("\n".join(patched.lines[end:]))
print(f"splice: {len(touched)} nets rerouted, {len(base.order) - len(touched & set(base.order))} nets of the base "
      f"with their wiring unchanged, every cell in its place")
