# A level's design description with its RTL and bench files taken from the patched copy
# python3 design_json.py DESIGN.json SOURCES_FOLDER OUT.json

import json
import os
import sys

design_path, sources, out = sys.argv[1:4]
design = json.load(open(design_path))


def patched(path):
    copy = os.path.join(sources, path)
    return copy if os.path.isfile(copy) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
