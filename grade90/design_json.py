import json
import sys

source, folder, output = sys.argv[1:4]
periods = {"core_clk": 11.111, "hclk": 22.222}

design = json.load(open(source))


def moved(path):
    return folder + "/" + path if path.split("/")[0] in ("rtl", "tb", "constraints") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

changed = 0
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
        changed += 1
if changed != len(periods):
    sys.exit(f"expected clocks {sorted(periods)} in {source}, changed {changed}")

json.dump(design, open(output, "w"), indent=2)
