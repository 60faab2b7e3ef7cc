#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import ParseError, read_def, read_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TILE_CELL = os.environ.get("CHECK_TILE_CELL", "sdfec_tile")
TOP_CELL = os.environ.get("CHECK_TOP_CELL", "sdfec")


def masters(path, top):
    if path.endswith(".def"):
        return [component["master"] for component in read_def(path)["components"].values()]
    modules = read_netlist(path)
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return [master for _, master in modules[top]]


def count(path, top, block):
    counts = {"cells": 0, "slvt": 0, "blocks": 0}
    for master in masters(path, top):
        vt = STANDARD_CELL.search(master)
        if vt:
            if PHYSICAL_ONLY.match(master):
                continue
            counts["cells"] += 1
            counts["slvt"] += vt.group(1) == "SL"
        elif master == block:
            counts["blocks"] += 1
    if counts["cells"] == 0:
        raise ParseError(f"{path}: no standard cell of the kit")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help=f"netlist (.v) or DEF of {TILE_CELL}")
    parser.add_argument("--top", required=True, help=f"netlist (.v) or DEF of {TOP_CELL}")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        tile = count(args.tile, TILE_CELL, None)
        top = count(args.top, TOP_CELL, TILE_CELL)
    except (ParseError, OSError) as error:
        print(f"slvt: FAIL: {error}")
        return 1
    if top["blocks"] == 0:
        print(f"slvt: FAIL: {args.top} holds no {TILE_CELL}")
        return 1

    copies = top["blocks"]
    rows = [
        (TILE_CELL, tile["slvt"], tile["cells"]),
        (TOP_CELL, top["slvt"], top["cells"]),
        (f"all levels ({copies} tiles)", top["slvt"] + copies * tile["slvt"],
         top["cells"] + copies * tile["cells"]),
    ]
    failed = False
    print(f"{'level':<24} {'slvt':>8} {'cells':>8} {'share':>7}")
    for name, slvt, cells in rows:
        share = 100.0 * slvt / cells
        verdict = "ok" if share <= args.limit else f"over {args.limit:.0f}%"
        failed |= share > args.limit
        print(f"{name:<24} {slvt:>8} {cells:>8} {share:>6.1f}%  {verdict}")
    print("slvt: FAIL" if failed else "slvt: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
