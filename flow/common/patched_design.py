import json
import sys

# The design description of a patched copy: every source that the copy holds is read from the copy, and the
# rest (cases, model, specification) from the checkout.
source, copy_root, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def in_copy(path):
    return f"{copy_root}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
