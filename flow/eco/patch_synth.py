# Synthesis of the patch onto the spare cells' mix alone, and a proof that the mapped
# patch equals the patch as cut. The mapper reads a run-time Liberty that holds only
# the mix, written into a scratch folder outside the repository.
# python3 patch_synth.py PATCH_CONE.v OUT_FOLDER SCRATCH_FOLDER MIX_CELLS LIBERTY...

import gzip
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

cone, out, scratch, mix = sys.argv[1:5]
liberty = sys.argv[5:]
mix = mix.split()
os.makedirs(scratch, exist_ok=True)
env = dict(os.environ, TMPDIR="/tmp")


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        raise SystemExit(f"patch synthesis: {command[0]} failed, see {log}")


# the mix's cell groups out of the LVT libraries, under the first library's header
header = None
groups = {}
for path in liberty:
    if "_LVT_" not in path:
        continue
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    first = re.search(r"\n\s*cell\s*\(", text)
    if header is None and first:
        header = text[:first.start()]
    for cell in mix:
        match = re.search(r"\n\s*cell\s*\(\s*\"?" + cell + r"\"?\s*\)\s*\{", text)
        if not match or cell in groups:
            continue
        depth = 0
        for position in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                groups[cell] = text[match.start():position + 1]
                break
missing = [cell for cell in mix if cell not in groups]
if missing or header is None:
    raise SystemExit("patch synthesis: the LVT libraries lack " + " ".join(missing))
mix_liberty = os.path.join(scratch, "spare_mix.lib")
with open(mix_liberty, "w") as handle:
    handle.write(header + "".join(groups[cell] for cell in mix) + "\n}\n")

# the cut patch as plain logic
blif = os.path.join(out, "patch.blif")
reads = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
run(["yosys", "-q", "-p", reads + f"read_verilog {cone}; hierarchy -top eco_patch; flatten; "
     f"synth -top eco_patch -flatten; opt_clean -purge; write_blif {blif}"], os.path.join(out, "patch_logic.log"))

# Mapped onto the mix by several scripts; the fewest gates win, an inverter counting
# for two, since a cluster holds two inverters against one of most other gates
mapped = os.path.join(out, "patch_mapped.v")
scripts = ["strash; dc2; dch; map -a", "strash; map -a", "strash; dch; amap", "strash; dc2; map",
           "strash; &get -n; &nf -p; &put", "strash; dc2; dc2; dch; amap"]
best = None
for number, script in enumerate(scripts):
    trial = os.path.join(out, f"patch_trial{number}.v")
    run(["yosys-abc", "-c", f"read_lib -w {mix_liberty}; read_blif {blif}; {script}; topo; write_verilog {trial}"],
        os.path.join(out, f"patch_map{number}.log"))
    cells = [i.cell for i in netlist.Netlist(trial).instances.values()]
    cost = len(cells) + sum(c.startswith("INV") for c in cells)
    print(f"patch synthesis: script {number} ({script}): {len(cells)} gates, cost {cost}")
    if best is None or cost < best[0]:
        best = (cost, trial)
os.replace(best[1], mapped)

# proof over all inputs that the mapped patch is the cut one
for source, module in ((cone, "gold"), (mapped, "gate")):
    text = open(source).read().replace("module eco_patch", "module " + module)
    with open(os.path.join(out, f"proof_{module}.v"), "w") as handle:
        handle.write(text)
run(["yosys", "-q", "-p", reads + f"read_verilog {out}/proof_gold.v {out}/proof_gate.v; flatten; "
     "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
     "sat -verify -prove-asserts miter"], os.path.join(out, "patch_proof.log"))

# Final gates that the difference fixed, for a late input: appended after the proof,
# which they are outside of; the proof of the placed patch covers them
description = json.load(open(os.path.join(out, "patch.json")))
finals = [(port, t["final"]) for port, t in sorted(description["outputs"].items()) if "final" in t]
if finals:
    text = open(mapped).read()
    header, rest = text.split(");", 1)
    header += ", " + ", ".join(port for port, _ in finals)
    lines = [f"  output {port};" for port, _ in finals]
    for number, (port, final) in enumerate(finals):
        pins = ", ".join(f".{pin}({net})" for pin, net in sorted(final["pins"].items()))
        lines.append(f"  {final['cell']} final{number}({pins}, .Y({port}));")
    rest = rest.replace("endmodule", "\n".join(lines) + "\nendmodule")
    with open(mapped, "w") as handle:
        handle.write(header + ");" + rest)

design = netlist.Netlist(mapped)
counts = {}
for instance in design.instances.values():
    if instance.cell not in mix:
        raise SystemExit(f"patch synthesis: {instance.name} is a {instance.cell}, outside the spare mix")
    counts[instance.cell] = counts.get(instance.cell, 0) + 1
with open(os.path.join(out, "patch_cells.txt"), "w") as handle:
    for cell in mix:
        handle.write(f"{cell}\t{counts.get(cell, 0)}\n")
print("patch synthesis: " + ", ".join(f"{counts[c]} {c}" for c in mix if c in counts)
      + f"; {sum(counts.values())} gates, proved equal to the cut patch")
