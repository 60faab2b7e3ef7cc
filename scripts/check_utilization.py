#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import ParseError, is_spacer, is_standard_cell, read_def, read_lef  # noqa: E402

SOUTH = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
NORTH = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]


def macro_of(lef, component):
    macro = lef["macros"].get(component["master"])
    if macro is None or "size" not in macro:
        raise ParseError(f"no LEF size for {component['master']} ({component['name']})")
    return macro


def is_routed(design):
    return any(net["wires"] for net in design["nets"].values())


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


# Density of the band above the memory columns, the two streets between them
# and the streets' mouths (their top 10 um), cells counted by their centre.
def region_density(design, lef, core):
    scale = design["units"]
    macros = []
    cells = []
    for component in design["components"].values():
        macro = macro_of(lef, component)
        width, height = macro["size"]
        x = component["x"] / scale
        y = component["y"] / scale
        box = (x, y, x + width, y + height)
        if macro["class"].startswith("BLOCK"):
            macros.append(box)
        elif is_standard_cell(macro) and not is_spacer(macro):
            cells.append(box)
    if not macros:
        raise ParseError(f"{design['path']}: no memories to find the streets by")
    x_low, y_low, x_high, y_high = (value / scale for value in core)
    spans = []
    for left, _, right, _ in sorted(macros):
        if spans and left <= spans[-1][1] + 1.0:
            spans[-1][1] = max(spans[-1][1], right)
        else:
            spans.append([left, right])
    edge_top = max(box[3] for box in macros)
    regions = [("band", (x_low, edge_top, x_high, y_high))]
    for (_, west), (east, _), name in zip(spans, spans[1:], ("west street", "east street")):
        regions.append((name, (west, y_low, east, edge_top)))
        regions.append((name.split()[0] + " mouth", (west, edge_top - 10.0, east, edge_top)))
    print(f"{'region':<14} {'um2':>8} {'cells um2':>10} {'density':>8}")
    for name, region in regions:
        free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, box) for box in macros)
        used = sum((box[2] - box[0]) * (box[3] - box[1]) for box in cells
                   if region[0] <= (box[0] + box[2]) / 2 < region[2] and region[1] <= (box[1] + box[3]) / 2 < region[3])
        print(f"{name:<14} {free:>8.1f} {used:>10.1f} {100.0 * used / free:>7.1f}%")


def tile(design, lef, window):
    scale = design["units"]
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        macro = macro_of(lef, component)
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK"):
            macro_area += width * height
        elif is_standard_cell(macro) and not is_spacer(macro):
            cell_area += width * height
    if not design["rows"]:
        raise ParseError(f"{design['path']}: no rows")
    site_height = {}
    for name, site in lef["sites"].items():
        site_height[name] = site["size"]
    x_low = min(row["x"] for row in design["rows"])
    y_low = min(row["y"] for row in design["rows"])
    x_high = max(row["x"] + row["nx"] * row["step_x"] for row in design["rows"])
    y_high = max(row["y"] + site_height[row["site"]][1] * scale for row in design["rows"])
    core_area = (x_high - x_low) * (y_high - y_low) / scale ** 2
    free_area = core_area - macro_area
    utilization = 100.0 * cell_area / free_area

    routed = is_routed(design)
    print(f"core {core_area:.1f} um2, macros {macro_area:.1f} um2, cells {cell_area:.1f} um2")
    region_density(design, lef, (x_low, y_low, x_high, y_high))
    print(f"utilization {utilization:.1f}% (target 53%, "
          f"{'routed' if routed else 'not routed'})")
    low, high = window
    if not routed:
        print(f"window {low:.0f} to {high:.0f}% applies to the routed tile only")
        return True
    if low <= utilization <= high:
        return True
    print(f"utilization outside {low:.0f} to {high:.0f}%")
    return False


def top(design, lef, channel_limit, aspect_window):
    scale = design["units"]
    boxes = {}
    passed = True
    for name in SOUTH + NORTH:
        component = design["components"].get(name)
        if component is None or component["status"] not in ("PLACED", "FIXED"):
            print(f"{name}: missing or not placed")
            passed = False
            continue
        width, height = macro_of(lef, component)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / scale
        y = component["y"] / scale
        boxes[name] = (x, y, x + width, y + height)
        want = "N" if name in SOUTH else "FS"
        if component["orient"] != want:
            print(f"{name}: orientation {component['orient']}, want {want}")
            passed = False
    if not passed:
        return False

    print(f"{'between':<20} {'channel um':>10}")
    for row in (SOUTH, NORTH):
        for west, east in zip(row, row[1:]):
            channel = boxes[east][0] - boxes[west][2]
            verdict = "ok" if 0.0 <= channel <= channel_limit else f"outside 0 to {channel_limit:g} um"
            passed &= 0.0 <= channel <= channel_limit
            print(f"{west + ' ' + east:<20} {channel:>10.2f}  {verdict}")
    spine = min(boxes[name][1] for name in NORTH) - max(boxes[name][3] for name in SOUTH)
    print(f"spine between the rows {spine:.2f} um")
    if spine < 0.0:
        print("the north row overlaps the south row")
        passed = False

    x_low, y_low, x_high, y_high = design["die"]
    width = (x_high - x_low) / scale
    height = (y_high - y_low) / scale
    aspect = width / height
    low, high = aspect_window
    print(f"die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if not low <= aspect <= high:
        print(f"aspect outside {low:g} to {high:g}")
        passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=2, type=float, default=(50.0, 56.0))
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--aspect", nargs=2, type=float, default=(1.1, 1.3))
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file, want_routes=args.level == "tile")
        if args.level == "tile":
            passed = tile(design, lef, args.window)
        else:
            passed = top(design, lef, args.channel, args.aspect)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"utilization: FAIL: {error}")
        return 1
    print("utilization: PASS" if passed else "utilization: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
