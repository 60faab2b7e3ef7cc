#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import (ParseError, is_spacer, is_standard_cell, read_def, read_lef,  # noqa: E402
                          signal_pins)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TRUNK_LAYERS = {"tile": ("M5", "M6"), "top": ("M6", "M7")}


def outline(component, macro, scale):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / scale
    y = component["y"] / scale
    return x, y, x + width, y + height


def padding(design, lef):
    scale = design["units"]
    site_width = min(site["size"][0] for site in lef["sites"].values())
    row_height = min(site["size"][1] for site in lef["sites"].values())
    rows = collections.defaultdict(list)
    padded = []
    unplaced = 0
    for component in design["components"].values():
        macro = lef["macros"].get(component["master"])
        if macro is None or "size" not in macro:
            raise ParseError(f"no LEF for {component['master']}")
        if not is_standard_cell(macro) or is_spacer(macro):
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            unplaced += 1
            continue
        box = outline(component, macro, scale)
        for row in range(round(box[1] / row_height), round(box[3] / row_height)):
            rows[row].append((box[0], box[2], component["name"]))
        if len(signal_pins(macro)) >= 5:
            padded.append((component["name"], box))
    if unplaced:
        print(f"padding: {unplaced} standard cells are not placed")
        return False
    if not padded:
        print("padding: no placed cell has five or more signal pins")
        return False

    for row in rows.values():
        row.sort()
    neighbours = {}
    for row in rows.values():
        for index, (low, high, name) in enumerate(row):
            left = row[index - 1][1] if index > 0 else None
            right = row[index + 1][0] if index + 1 < len(row) else None
            gaps = neighbours.setdefault(name, [])
            if left is not None:
                gaps.append(low - left)
            if right is not None:
                gaps.append(right - high)
    tolerance = 0.5 / scale
    violations = []
    for name, box in padded:
        gaps = neighbours.get(name, [])
        if gaps and min(gaps) < site_width - tolerance:
            violations.append((name, min(gaps), box))
    print(f"padding: {len(padded)} cells with five or more signal pins, "
          f"{len(violations)} closer than one site ({site_width:g} um) to another cell")
    for name, gap, box in violations[:10]:
        print(f"  {name} at ({box[0]:.3f}, {box[1]:.3f}): gap {gap:.3f} um")
    return not violations


def m7_tracks(design, lef, lef_paths):
    import klayout.db as db

    layer = lef["layers"].get("M7")
    if layer is None:
        raise ParseError("no M7 in the LEF")
    scale = design["units"]
    axis = "X" if layer.get("direction") == "VERTICAL" else "Y"
    patterns = [track for track in design["tracks"] if "M7" in track["layers"] and track["axis"] == axis]
    die_low = design["die"][0] if axis == "X" else design["die"][1]
    die_high = design["die"][2] if axis == "X" else design["die"][3]
    if patterns:
        first = min(patterns, key=lambda track: track["start"])
        start, step, count = first["start"], first["step"], first["count"]
        source = "TRACKS"
    else:
        step = round(layer["pitch"] * scale)
        start = die_low + round(layer.get("offset", layer["pitch"] / 2.0) * scale)
        count = (die_high - start) // step + 1
        source = "LEF pitch and offset"
    half = round(layer["width"] * scale / 2.0)

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(design["path"], options)
    top_cell = layout.top_cell()
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in ("M7", "M7.PIN", "M7.FILL"):
            continue
        iterator = top_cell.begin_shapes_rec(index)
        while not iterator.at_end():
            path = iterator.path()
            if not path or layout.cell(path[0].cell_inst().cell_index).name.startswith("VIA_"):
                shapes.insert(iterator.shape().polygon.transformed(iterator.trans()))
            iterator.next()
    if shapes.is_empty():
        print("m7 tracks: no M7 shape in the layout, nothing to judge")
        return False
    reserved = db.Region()
    x_low, y_low, x_high, y_high = (value / scale for value in design["die"])
    for index in range(0, count, 4):
        track = (start + index * step) / scale
        if axis == "X":
            box = db.DBox(track - half / scale, y_low, track + half / scale, y_high)
        else:
            box = db.DBox(x_low, track - half / scale, x_high, track + half / scale)
        reserved.insert(box.to_itype(layout.dbu))
    hits = (shapes & reserved).merged()
    print(f"m7 tracks: first track at {start / scale:.3f} um, pitch {step / scale:.3f} um ({source}), "
          f"{len(range(0, count, 4))} reserved tracks, {shapes.count()} M7 shapes, "
          f"{hits.count()} overlaps")
    for polygon in list(hits.each())[:10]:
        box = polygon.bbox()
        print(f"  M7 shape on a reserved track at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})"
              f" to ({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})")
    return hits.is_empty()


def clock_trunks(design, lef, level, clocks, partitions, stub):
    masters = {name: component["master"] for name, component in design["components"].items()}
    pin_nets = collections.defaultdict(list)
    for net in design["nets"].values():
        for pin in net["pins"]:
            pin_nets[pin].append(net["name"])

    def direction(instance, pin):
        macro = lef["macros"].get(masters.get(instance, ""))
        if macro is None or pin not in macro["pins"]:
            raise ParseError(f"no LEF pin {pin} on {instance} ({masters.get(instance)})")
        return macro["pins"][pin]["direction"]

    def kind(instance):
        master = masters[instance]
        if master in partitions:
            return "partition"
        if SEQUENTIAL.match(master) or lef["macros"][master]["class"].startswith("BLOCK"):
            return "leaf"
        return "tree"

    roots = [net["name"] for net in design["nets"].values()
             if any(pin[0] == "PIN" and pin[1] in clocks for pin in net["pins"])]
    if not roots:
        print(f"clock trunks: no net on the ports {' '.join(clocks)}")
        return False

    trunks = []
    leaves = 0
    seen = set()
    queue = list(roots)
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        sinks = [pin for pin in design["nets"][name]["pins"]
                 if pin[0] != "PIN" and direction(*pin) != "OUTPUT"]
        kinds = [kind(instance) for instance, _ in sinks]
        if sinks and "leaf" not in kinds:
            trunks.append(name)
        else:
            leaves += 1
        for instance, _ in sinks:
            if kind(instance) != "tree":
                continue
            macro = lef["macros"][masters[instance]]
            for pin, data in macro["pins"].items():
                if data["direction"] == "OUTPUT":
                    queue.extend(pin_nets.get((instance, pin), []))

    allowed = TRUNK_LAYERS[level]
    lengths = collections.Counter()
    long_stubs = []
    scale = design["units"]
    for name in trunks:
        for layer, x1, y1, x2, y2 in design["nets"][name]["wires"]:
            length = (abs(x2 - x1) + abs(y2 - y1)) / scale
            lengths[layer] += length
            if layer not in allowed and length > stub:
                long_stubs.append((name, layer, length))
    total = sum(lengths.values())
    print(f"clock trunks: {len(seen)} clock nets from {' '.join(clocks)}, {len(trunks)} trunk nets, "
          f"{leaves} leaf nets; trunks may use {'-'.join(allowed)}")
    if total == 0.0:
        print("clock trunks: no routed wire on any trunk net, nothing to judge")
        return False
    for layer in sorted(lengths, key=lambda text: int(re.sub(r"\D", "", text) or 0)):
        print(f"  {layer:<4} {lengths[layer]:10.2f} um  {100.0 * lengths[layer] / total:5.1f}%")
    print(f"  {len(long_stubs)} trunk wires off {'-'.join(allowed)} longer than {stub:g} um")
    for name, layer, length in long_stubs[:10]:
        print(f"  {name}: {length:.2f} um on {layer}")
    return not long_stubs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--parts", default="padding,tracks,trunks")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--partitions", nargs="*", default=["sdfec_tile"])
    parser.add_argument("--stub", type=float, default=1.0,
                        help="longest trunk wire off the trunk layers, for pin access, in um")
    args = parser.parse_args()

    results = {}
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, want_routes=True)
        for part in args.parts.split(","):
            if part == "padding":
                results[part] = padding(design, lef)
            elif part == "tracks":
                results[part] = m7_tracks(design, lef, args.lef)
            elif part == "trunks":
                results[part] = clock_trunks(design, lef, args.level, args.clocks, args.partitions, args.stub)
            else:
                raise ParseError(f"unknown part {part}")
    except (ParseError, OSError, KeyError, ValueError, IndexError, ImportError) as error:
        print(f"rules: FAIL: {type(error).__name__}: {error}")
        return 1
    failed = [part for part, passed in results.items() if not passed]
    print(f"rules: FAIL ({', '.join(failed)})" if failed else "rules: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
