"""Writes the patched copy's design description with paths from the checkout's root."""
import json
import sys

source, prefix, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def rooted(path):
    return "%s/%s" % (prefix, path)


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench.get("data", [])]
design["spec"] = rooted(design["spec"])
design["model"] = rooted(design["model"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
