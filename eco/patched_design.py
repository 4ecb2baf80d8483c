"""Design description of the patched copy: every source path points into the copy."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
