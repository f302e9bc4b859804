import json
import sys

# design.json of the patched copy: sources, bench, model and documents from the copy, the rest as released
source = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))


def moved(path):
    return f"{source}/{path}" if path.split("/", 1)[0] in ("rtl", "tb", "model", "doc") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
