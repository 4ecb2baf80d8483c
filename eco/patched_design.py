"""Design description of the patched copy: every source path points into the copy, and each
--clock NAME=PERIOD sets that clock's period and target in ns."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("prefix")
parser.add_argument("--clock", action="append", default=[])
args = parser.parse_args()

prefix = args.prefix.rstrip("/")
design = json.load(open(args.source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
design["model"] = moved(design["model"])

periods = dict(setting.split("=") for setting in args.clock)
for clock in design["clocks"]:
    if clock["port"] in periods:
        period = float(periods.pop(clock["port"]))
        clock["period_ns"] = period
        clock["target_ns"] = period
if periods:
    parser.error(f"no such clock: {', '.join(periods)}")

print(json.dumps(design, indent=2))
