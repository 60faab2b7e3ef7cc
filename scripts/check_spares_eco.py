#!/usr/bin/env python3
"""Spare cells after a metal-only ECO: those taken and those left, by kind and region."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import ParseError, read_def, read_lef  # noqa: E402
from check_spares import KINDS, REGIONS, SPARE, box_of, is_logic, kind_of, macro_of, tile_regions, top_regions  # noqa: E402


def read_eco_spares(path):
    spares = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 3 and words[0] == "spare":
            spares[words[1]] = words[2]
    if not spares:
        raise ParseError(f"{path}: no spare cells named")
    return spares


def pin_nets(design):
    nets = {}
    for net in design["nets"].values():
        for pin in net["pins"]:
            if len(pin) != 2:
                raise ParseError(f"net {net['name']}: unreadable pin {' '.join(pin)}")
            if pin[0] != "PIN":
                nets[tuple(pin)] = net["name"]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fraction", type=float, default=0.01)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_spares_eco: FAIL: {error}")
        return 1
    if failures:
        print(f"check_spares_eco: {failures} failed")
        return 1
    print("check_spares_eco: all passed")
    return 0


def check(args):
    lef = read_lef(args.lef)
    start = read_def(args.start)
    after = read_def(args.def_file)
    taken = read_eco_spares(args.eco)
    components = after["components"]

    macros = [box_of(after, lef, c) for c in components.values() if macro_of(lef, c)["class"].startswith("BLOCK")]
    if not macros:
        raise ParseError(f"{args.def_file}: no macros to find the regions by")
    die = tuple(value / after["units"] for value in after["die"])
    region_of = tile_regions(macros) if args.level == "tile" else top_regions(macros, die)

    spares = {}
    logic = 0
    for name, component in components.items():
        macro = macro_of(lef, component)
        if not is_logic(macro):
            continue
        if SPARE.match(name):
            spares[name] = kind_of(component["master"])
        elif not name.startswith("spare_"):
            logic += 1
    start_spares = {name for name in start["components"] if SPARE.match(name)}

    before_nets, after_nets = pin_nets(start), pin_nets(after)
    failures = 0

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        failures += not passed

    # the table: placed, taken and left, by kind and region
    counts = {}
    for name, kind in spares.items():
        box = box_of(after, lef, components[name])
        region = region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        state = "taken" if name in taken else "left"
        counts[(kind, region, state)] = counts.get((kind, region, state), 0) + 1
    regions = list(REGIONS[args.level]) + ["other"]
    print(f"{'kind':<8}" + "".join(f"{region + ' taken/left':>18}" for region in regions) + f"{'total taken/left':>20}")
    for kind in list(KINDS) + ["total"]:
        cells = []
        for region in regions + [None]:
            pick = [key for key in counts if (kind == "total" or key[0] == kind) and (region is None or key[1] == region)]
            used = sum(counts[key] for key in pick if key[2] == "taken")
            left = sum(counts[key] for key in pick if key[2] == "left")
            cells.append(f"{used}/{left}")
        print(f"{kind:<8}" + "".join(f"{cell:>18}" for cell in cells[:-1]) + f"{cells[-1]:>20}")

    # every spare of the start is still placed, and only the named ones changed
    result(set(spares) == start_spares, "cells",
           f"{len(spares)} spares in the layout, {len(start_spares)} at the start")
    wrong = [name for name, kind in taken.items() if spares.get(name) != kind]
    result(not wrong, "taken", f"{len(taken)} taken as the ECO file names them"
           + (f", wrong kind or missing: {' '.join(wrong)}" if wrong else ""))

    # a spare left keeps every pin on its net; a taken one has left its tie
    moved_left = []
    unused = []
    for name in sorted(spares):
        pins = {pin: net for (owner, pin), net in before_nets.items() if owner == name}
        now = {pin: net for (owner, pin), net in after_nets.items() if owner == name}
        if name in taken:
            if now == pins:
                unused.append(name)
        elif now != pins:
            moved_left.append(name)
    result(not moved_left, "left", f"{len(spares) - len(taken)} spares left on their ties, "
           f"{len(moved_left)} changed" + (f", such as {' '.join(moved_left[:4])}" if moved_left else ""))
    result(not unused, "used", f"{len(taken) - len(unused)} of {len(taken)} taken spares rewired"
           + (f", unchanged: {' '.join(unused)}" if unused else ""))

    # a taken flop keeps its clock, chain and enable; only D moves
    kept = []
    for name, kind in taken.items():
        if kind != "dff":
            continue
        for pin in ("CLK", "SI", "SE", "QN"):
            if before_nets.get((name, pin)) != after_nets.get((name, pin)):
                kept.append(f"{name}/{pin}")
        if before_nets.get((name, "D")) == after_nets.get((name, "D")):
            kept.append(f"{name}/D unchanged")
    result(not kept, "flops", "taken spare flops keep CLK, SI, SE and QN and change D"
           + (f", not so: {' '.join(kept)}" if kept else ""))

    share = (len(spares) - len(taken)) / max(logic + len(taken), 1)
    print(f"NOTE fraction left: {len(spares) - len(taken)} spares, {100 * share:.2f}% of {logic + len(taken)} "
          f"logic cells, the release's bound at layout being {100 * args.fraction:.2f}%")
    return failures


if __name__ == "__main__":
    sys.exit(main())
