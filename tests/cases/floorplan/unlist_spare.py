#!/usr/bin/env python3
# ==============================================================================
# unlist_spare.py
# Copy of a used-spare list without one entry
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("used")
    parser.add_argument("copy")
    parser.add_argument("--cell", default="spare_28_mux2")
    args = parser.parse_args()

    with open(args.used) as handle:
        data = json.load(handle)
    kept = [entry for entry in data["spares"] if entry["cell"] != args.cell]
    if len(kept) != len(data["spares"]) - 1:
        sys.exit(f"cannot build the case: {args.used} lists {args.cell} "
                 f"{len(data['spares']) - len(kept)} times")
    data["spares"] = kept
    with open(args.copy, "w") as handle:
        json.dump(data, handle, indent=2)
    print(f"took {args.cell} out of the list, {len(kept)} used spares left")


if __name__ == "__main__":
    main()
