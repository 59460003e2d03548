# ==============================================================================
# design_json.py   Design file of the patched sources
# ==============================================================================

import json
import sys

design_path, source_dir = sys.argv[1:3]
design = json.load(open(design_path))


def moved(path):
    return f"{source_dir}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
