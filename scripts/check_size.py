#!/usr/bin/env python3
"""Cells of a synthesized netlist against a planned size."""
import argparse
import re
import sys

# buffers and ties carry no logic, and the sign-off size check leaves them aside too
SKIPPED = re.compile(r"^(BUF|TIE|HB)")


def count_cells(path, module):
    cells = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == module
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if inside and len(words) >= 2 and words[0].endswith(("_R", "_L", "_SL")) and "_ASAP7_75t_" in words[0]:
                if not SKIPPED.match(words[0]):
                    cells += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--estimate", type=int, required=True, help="planned cells")
    parser.add_argument("--ratio", type=float, default=1.5)
    args = parser.parse_args()

    try:
        cells = count_cells(args.netlist, args.module)
    except OSError as error:
        print(f"size: FAIL: {error}")
        return 1
    if cells == 0:
        print(f"size: FAIL: no cells of module {args.module} in {args.netlist}")
        return 1
    bound = args.ratio * args.estimate
    verdict = "PASS" if cells <= bound else "FAIL"
    print(f"size: {verdict}: {args.module} has {cells} cells, buffers and ties aside, "
          f"{cells / args.estimate:.2f} times the planned {args.estimate} (at most {args.ratio:g} times, {bound:.0f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
