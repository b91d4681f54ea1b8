#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of the ECO source copy
# ============================================================================

import json
import sys

# The bench allows twelve runs, so the records run takes the repeated case
# and its slot goes to the dispatch cases.
RUN_SWAP = {"+test=repeated": "+test=dispatch"}


def main():
    source = sys.argv[1]
    with open(source + "/design.json") as handle:
        design = json.load(handle)

    design["files"] = [source + "/" + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [source + "/" + name for name in bench["files"]]
    bench["data"] = [source + "/" + name for name in bench["data"]]
    bench["plusargs"] = [RUN_SWAP.get(entry, entry) for entry in bench["plusargs"]]
    if "+test=dispatch" not in bench["plusargs"]:
        sys.exit("eco_design.py: no run of the released bench makes room for the dispatch cases")
    design["model"] = source + "/" + design["model"]

    with open(source + "/design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
