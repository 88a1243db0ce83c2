import json
import sys

# The copy's design.json names its files from the project's root
path = sys.argv[1]
prefix = path.rsplit("/", 1)[0] + "/"
design = json.load(open(path))
for part in (design, design["bench"]):
    for key in ("files", "inc"):
        part[key] = [prefix + name for name in part[key]]
for key in ("spec", "model"):
    design[key] = prefix + design[key]
with open(path, "w") as out:
    json.dump(design, out, indent=2)
