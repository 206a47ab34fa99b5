import argparse
import json

# The design description of a patched copy: every source that the copy holds is read from the copy, and the
# rest (cases, model, specification) from the checkout. A speed grade also gives its sym_clk period.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy_root")
parser.add_argument("target")
parser.add_argument("--period", type=float, help="functional sym_clk period in ns")
parser.add_argument("--fab-period", type=float, help="functional fab_clk period in ns")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    design = json.load(handle)


def in_copy(path):
    return f"{arguments.copy_root}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
for port, period in (("sym_clk", arguments.period), ("fab_clk", arguments.fab_period)):
    if period is None:
        continue
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"{arguments.source}: no single {port} clock")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
with open(arguments.target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
