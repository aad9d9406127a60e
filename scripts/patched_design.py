import json
import sys

# the patched copy's design description names the patched files
path, folder = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{folder}/{name}" for name in design["bench"]["inc"]]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
