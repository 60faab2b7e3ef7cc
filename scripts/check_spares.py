#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import ParseError, is_standard_cell, read_def, read_lef, read_netlist  # noqa: E402

KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "ao22", "dff")
KIND_OF_MASTER = re.compile(r"^(INV|BUF|NAND2|NOR2|AOI21|OAI21|AO22|SDF[HL])x")
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
# cells that repair or stitching can put on a chain or the enable tree
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LOCKUP = re.compile(r"^D[HL]Lx")
REGIONS = {"tile": ("west", "east", "band"), "top": ("spine",)}
# a clock, scan or enable path is followed back through this many cells at most
CLOCK_DEPTH = 64
# Every logic cell between the memories or the tiles must have a spare flop
# within this distance, in um. The tile's clusters stand about 13 um apart
# along its streets, the top's about 70 um along the spine.
REACH_UM = {"tile": 25.0, "top": 50.0}


def kind_of(master):
    match = KIND_OF_MASTER.match(master)
    if not match:
        return "other"
    prefix = match.group(1)
    return "dff" if prefix.startswith("SDF") else prefix.lower()


def macro_of(lef, component):
    macro = lef["macros"].get(component["master"])
    if macro is None or "size" not in macro:
        raise ParseError(f"no LEF size for {component['master']} ({component['name']})")
    return macro


def is_logic(macro):
    return is_standard_cell(macro) and macro["class"].split()[-1] not in ("SPACER", "WELLTAP", "ENDCAP")


# standard cells of the synthesized netlist, through any hierarchy from its root
def synthesized_cells(path, lef):
    modules = read_netlist(path)
    used = {master for instances in modules.values() for _, master in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise ParseError(f"{path}: {len(roots)} root modules")

    def count(module):
        total = 0
        for name, master in modules[module]:
            if master in modules:
                total += count(master)
                continue
            macro = lef["macros"].get(master)
            if macro is None:
                raise ParseError(f"{path}: no LEF for {master} ({name})")
            total += is_logic(macro)
        return total
    return count(roots[0])


def box_of(design, lef, component):
    if component["status"] not in ("PLACED", "FIXED", "COVER"):
        raise ParseError(f"{component['name']} is not placed")
    width, height = macro_of(lef, component)["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / design["units"]
    y = component["y"] / design["units"]
    return (x, y, x + width, y + height)


# Regions of the tile: the streets between the three memory columns (the
# middle pair of register files back to back) and the band above them.
def tile_regions(macros):
    spans = []
    for left, _, right, _ in sorted(macros):
        if spans and left <= spans[-1][1] + 2.0:
            spans[-1][1] = max(spans[-1][1], right)
        else:
            spans.append([left, right])
    if len(spans) != 3:
        raise ParseError(f"expected three memory columns, found {len(spans)}")
    band = max(box[3] for box in macros)

    def region(x, y):
        if y >= band:
            return "band"
        if spans[0][1] <= x < spans[1][0]:
            return "west"
        if spans[1][1] <= x < spans[2][0]:
            return "east"
        return "other"
    return region


# The top's spine lies between the two rows of tiles, east of the strip.
def top_regions(macros, die):
    middle = (die[1] + die[3]) / 2
    south = [box for box in macros if box[3] < middle]
    north = [box for box in macros if box[3] >= middle]
    if not south or not north:
        raise ParseError(f"expected two rows of tiles, found {len(south)} and {len(north)}")
    low = max(box[3] for box in south)
    high = min(box[1] for box in north)
    west = min(box[0] for box in macros)

    def region(x, y):
        return "spine" if low <= y < high and x >= west else "other"
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fraction", type=float, default=0.01)
    parser.add_argument("--clock", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reach", type=float)
    args = parser.parse_args()
    if args.reach is None:
        args.reach = REACH_UM[args.level]

    try:
        failures = check(args)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_spares: FAIL: {error}")
        return 1
    if failures:
        print(f"check_spares: {failures} failed")
        return 1
    print("check_spares: all passed")
    return 0


def check(args):
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    synthesized = synthesized_cells(args.netlist, lef)
    scale = design["units"]
    components = design["components"]

    macros = []
    logic = []
    spares = {}
    for name, component in components.items():
        macro = macro_of(lef, component)
        if macro["class"].startswith("BLOCK"):
            macros.append(box_of(design, lef, component))
        elif not is_logic(macro):
            continue
        elif SPARE.match(name):
            spares[name] = kind_of(component["master"])
        elif not name.startswith("spare_"):
            logic.append(name)
    if not macros:
        raise ParseError(f"{args.def_file}: no macros to find the regions by")
    die = tuple(value / scale for value in design["die"])
    region_of = tile_regions(macros) if args.level == "tile" else top_regions(macros, die)

    # the net of every pin, and the drivers of every net
    net_of = {}
    drivers = {}
    for net in design["nets"].values():
        for pin in net["pins"]:
            if len(pin) != 2:
                raise ParseError(f"net {net['name']}: unreadable pin {' '.join(pin)}")
            owner, terminal = pin
            if owner == "PIN":
                drivers.setdefault(net["name"], []).append(("PIN", terminal))
                continue
            component = components.get(owner)
            if component is None:
                raise ParseError(f"net {net['name']}: no component {owner}")
            net_of[(owner, terminal)] = net["name"]
            if macro_of(lef, component)["pins"].get(terminal, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net["name"], []).append((owner, terminal))

    def tied(owner, terminal):
        net = net_of.get((owner, terminal))
        return net is not None and any(
            source != "PIN" and TIE.match(components[source]["master"]) for source, _ in drivers.get(net, []))

    # The source of a scan or enable pin, through buffers, lockups and
    # inverter pairs: a cell's output or a port, and None past anything else
    # or an odd count of inverters.
    def source_of(owner, terminal):
        inverted = 0
        for _ in range(CLOCK_DEPTH):
            net = net_of.get((owner, terminal))
            if net is None:
                return None
            cells = [source for source in drivers.get(net, []) if source[0] != "PIN"]
            ports = [terminal for source, terminal in drivers.get(net, []) if source == "PIN"]
            if not cells:
                return ("PIN", ports[0]) if len(ports) == 1 and inverted % 2 == 0 else None
            if len(cells) != 1:
                return None
            owner, terminal = cells[0]
            master = components[owner]["master"]
            if BUFFER.match(master):
                terminal = "A"
            elif LOCKUP.match(master):
                terminal = "D"
            elif INVERTER.match(master):
                terminal = "A"
                inverted += 1
            else:
                return (owner, terminal) if inverted % 2 == 0 else None
        return None

    def chained(name):
        source = source_of(name, "SI")
        if source is None:
            return False
        owner, terminal = source
        if owner == "PIN":
            return terminal.startswith("scan_in")
        master = components[owner]["master"]
        if macro_of(lef, components[owner])["class"].startswith("BLOCK"):
            return terminal.startswith("scan_out")
        return SCAN_FLOP.match(master) is not None and terminal == "QN"

    def enabled(name):
        return source_of(name, "SE") == ("PIN", args.scan_enable)

    def clock_root(owner, terminal):
        for _ in range(CLOCK_DEPTH):
            net = net_of.get((owner, terminal))
            if net is None or len(drivers.get(net, [])) != 1:
                return None
            owner, terminal = drivers[net][0]
            if owner == "PIN":
                return terminal
            pins = macro_of(lef, components[owner])["pins"]
            inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL"]
            if "CLK" in pins:
                terminal = "CLK"
            elif len(inputs) == 1:
                terminal = inputs[0]
            else:
                return None
        return None

    counts = {}
    untied = []
    clocks = {clock: 0 for clock in args.clock}
    unclocked = []
    unchained = []
    unenabled = []
    flop_places = []
    for name, kind in sorted(spares.items()):
        box = box_of(design, lef, components[name])
        region = region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        counts[(kind, region)] = counts.get((kind, region), 0) + 1
        pins = macro_of(lef, components[name])["pins"]
        if kind == "dff":
            flop_places.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            if not tied(name, "D"):
                untied.append(f"{name}/D")
            root = clock_root(name, "CLK")
            if root in clocks:
                clocks[root] += 1
            else:
                unclocked.append(name)
            if not chained(name):
                unchained.append(name)
            if not enabled(name):
                unenabled.append(name)
            continue
        for terminal, pin in pins.items():
            if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL" and not tied(name, terminal):
                untied.append(f"{name}/{terminal}")

    # the logic cell in a region farthest from a spare flop
    farthest = (0.0, "none")
    for name in logic:
        box = box_of(design, lef, components[name])
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if region_of(x, y) == "other":
            continue
        distance = min((math.hypot(x - flop_x, y - flop_y) for flop_x, flop_y in flop_places), default=math.inf)
        farthest = max(farthest, (distance, name))

    regions = list(REGIONS[args.level]) + ["other"]
    kinds = list(KINDS) + (["other"] if any(kind == "other" for kind, _ in counts) else [])
    print(f"{'kind':<8}" + "".join(f"{region:>8}" for region in regions) + f"{'total':>8}")
    for kind in kinds:
        row = [counts.get((kind, region), 0) for region in regions]
        print(f"{kind:<8}" + "".join(f"{count:>8}" for count in row) + f"{sum(row):>8}")
    totals = [sum(counts.get((kind, region), 0) for kind in kinds) for region in regions]
    print(f"{'total':<8}" + "".join(f"{count:>8}" for count in totals) + f"{sum(totals):>8}")

    failures = 0

    def listed(names):
        return f", such as {' '.join(names[:4])}" if names else ""

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        failures += not passed

    share = len(spares) / len(logic) if logic else 0.0
    result(share >= args.fraction, "fraction",
           f"{len(spares)} spares, {100 * share:.2f}% of {len(logic)} logic cells in the layout "
           f"({100 * len(spares) / max(synthesized, 1):.2f}% of {synthesized} synthesized), "
           f"at least {100 * args.fraction:.2f}%")
    missing = [kind for kind in KINDS if not any(counts.get((kind, region), 0) for region in regions)]
    result(not missing, "kinds", f"{len(KINDS) - len(missing)} of {len(KINDS)} kinds, missing {' '.join(missing) or 'none'}")
    empty = [region for region, total in zip(regions, totals) if region != "other" and total == 0]
    result(not empty, "regions", f"empty {' '.join(empty) or 'none'}")
    result(farthest[0] <= args.reach, "reach",
           f"farthest logic cell {farthest[0]:.1f} um from a spare flop ({farthest[1]}), at most {args.reach:.1f} um")
    result(not untied, "ties", f"{len(untied)} spare inputs not tied" + listed(untied))
    flops = sum(1 for kind in spares.values() if kind == "dff")
    unused = [clock for clock, count in clocks.items() if count == 0]
    result(not unclocked and not unused, "clock",
           f"{flops - len(unclocked)} of {flops} spare flops on "
           + ", ".join(f"{clock} {count}" for clock, count in clocks.items())
           + (f", none on {' '.join(unused)}" if unused else "") + listed(unclocked))
    result(not unchained, "scan", f"{len(unchained)} of {flops} spare flops without a scan flop, a scan input "
           "or a partition's scan output on SI" + listed(unchained))
    result(not unenabled, "enable", f"{len(unenabled)} of {flops} spare flops with SE off the {args.scan_enable} tree"
           + listed(unenabled))
    return failures


if __name__ == "__main__":
    sys.exit(main())
