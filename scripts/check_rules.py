#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_lefdef import (ParseError, is_spacer, is_standard_cell, read_def, read_lef,  # noqa: E402
                          signal_pins)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TRUNK_LAYERS = {"tile": ("M5", "M6"), "top": ("M6", "M7")}
LISTED = 20
TITLES = {"padding": "Padding", "tracks": "Reserved M7 tracks", "trunks": "Clock trunks"}


class Part:
    def __init__(self, key):
        self.key = key
        self.title = TITLES[key]
        self.rule = ""
        self.passed = False
        self.console = ""
        self.counts = []
        self.method = []
        self.figures = []
        self.tables = []
        self.breaches = None

    def count(self, label, found, passed, limit="0"):
        self.counts.append((label, found, limit, "pass" if passed else "fail"))


def layer_order(name):
    digits = re.sub(r"\D", "", name)
    return int(digits) if digits else 0


def lower(title):
    return title[0].lower() + title[1:]


def joined(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


# padding

def outline(component, macro, scale):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / scale
    y = component["y"] / scale
    return x, y, x + width, y + height


def padding(design, lef, level):
    part = Part("padding")
    scale = design["units"]
    site_name, site = min(lef["sites"].items(), key=lambda item: item[1]["size"][0])
    site_width = site["size"][0]
    row_height = min(entry["size"][1] for entry in lef["sites"].values())
    part.rule = (f"Every standard cell with five or more signal pins, its clock pin included, keeps one "
                 f"site ({site_width:g} um) free of other cells on its left and on its right.")

    rows = collections.defaultdict(list)
    padded = []
    padded_masters = collections.Counter()
    cells = 0
    spacers = 0
    blocks = 0
    unplaced = []
    for component in design["components"].values():
        macro = lef["macros"].get(component["master"])
        if macro is None or "size" not in macro:
            raise ParseError(f"no LEF for {component['master']}")
        if not is_standard_cell(macro):
            blocks += 1
            continue
        if is_spacer(macro):
            spacers += 1
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            unplaced.append(component["name"])
            continue
        cells += 1
        box = outline(component, macro, scale)
        for row in range(round(box[1] / row_height), round(box[3] / row_height)):
            rows[row].append((box[0], box[2], component["name"]))
        if len(signal_pins(macro)) >= 5:
            padded.append((component["name"], component["master"], box))
            padded_masters[component["master"]] += 1

    for row in rows.values():
        row.sort()
    neighbours = {}
    for row in rows.values():
        for index, (low, high, name) in enumerate(row):
            gaps = neighbours.setdefault(name, [])
            if index > 0:
                gaps.append(low - row[index - 1][1])
            if index + 1 < len(row):
                gaps.append(row[index + 1][0] - high)
    tolerance = 0.5 / scale
    breaches = []
    smallest = None
    for name, master, box in padded:
        gaps = neighbours.get(name, [])
        if not gaps:
            continue
        gap = min(gaps)
        smallest = gap if smallest is None else min(smallest, gap)
        if gap < site_width - tolerance:
            breaches.append((name, master, gap, box))

    part.method.append(
        "The placement is read from the COMPONENTS section of the DEF, and each master's size, class and pins "
        "from the LEF files. A standard cell is a master of LEF class CORE. Fill and decap (class CORE SPACER) "
        "are left out, because they may abut a padded cell, and tap cells count as cells. A cell is padded "
        "when its master has five or more pins whose use is neither POWER nor GROUND.")
    part.method.append(
        f"The cells of each row ({row_height:g} um high) are sorted by x. A breach is a padded cell whose "
        f"gap to the next cell on its left or right, in any row that it covers, is less than one site of "
        f"{site_width:g} um (less half a DEF unit for rounding). Abutting and overlapping cells are breaches. "
        "An unplaced standard cell fails the part, and so does a layout with no padded cell, since nothing "
        "would be judged. The rule asks for padding before every legalization, and its result is judged "
        "here on the final placement.")
    if level == "top":
        part.method.append(
            f"The tiles are blocks read from their abstract ({blocks} block instances), so only the top's own "
            "cells are judged here. The cells inside a tile are judged in the tile's report.")

    part.figures += [
        ("site", f"``{site_name}``, {site_width:g} x {site['size'][1]:g} um"),
        ("placed standard cells, fill and decap left out", f"{cells}"),
        ("fill and decap cells", f"{spacers}"),
        ("blocks (memories, tiles)", f"{blocks}"),
        ("unplaced standard cells", f"{len(unplaced)}"),
        ("padded cells", f"{len(padded)}"),
        ("padded masters", f"{len(padded_masters)}"),
        ("smallest gap beside a padded cell", "none" if smallest is None else f"{smallest:.3f} um"),
    ]
    common = padded_masters.most_common(LISTED)
    if common:
        caption = "Padded cells by master"
        if len(padded_masters) > LISTED:
            caption += f", the {LISTED} most used of {len(padded_masters)}"
        part.tables.append((caption, ("master", "cells"), [(f"``{name}``", f"{number}") for name, number in common]))

    if unplaced:
        part.console = f"padding: {len(unplaced)} standard cells are not placed"
        part.method.append(f"{len(unplaced)} standard cells are not placed (first ``{unplaced[0]}``), so the "
                           "part fails without a judgement.")
        part.count("unplaced standard cells", f"{len(unplaced)}", False)
        return part
    if not padded:
        part.console = "padding: no placed cell has five or more signal pins"
        part.method.append("No placed cell has five or more signal pins, so nothing was judged and the "
                           "part fails.")
        part.count("padded cells judged", "0", False, "above 0")
        return part

    part.passed = not breaches
    part.count("padding breaches", f"{len(breaches)}", part.passed)
    part.console = f"padding breaches {len(breaches)} ({len(padded)} padded cells)"
    part.breaches = ("padded cells closer than one site to another cell",
                     ("cell", "master", "x, y (um)", "gap (um)"),
                     [(f"``{name}``", f"``{master}``", f"{box[0]:.3f}, {box[1]:.3f}", f"{gap:.3f}")
                      for name, master, gap, box in breaches])
    return part


# reserved M7 tracks

def read_m7(design, lef_paths):
    import klayout.db as db

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_paths]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    layout = db.Layout()
    layout.read(design["path"], options)
    top_cell = layout.top_cell()

    judged = db.Region()
    judged.merged_semantics = False
    blockages = db.Region()
    sources = collections.Counter()
    layers = collections.Counter()
    nets = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name != "M7" and not name.startswith("M7."):
            continue
        iterator = top_cell.begin_shapes_rec(index)
        while not iterator.at_end():
            layers[name] += 1
            path = iterator.path()
            polygon = iterator.shape().polygon
            if polygon is None:
                iterator.next()
                continue
            polygon = polygon.transformed(iterator.trans())
            if name == "M7.BLK":
                blockages.insert(polygon)
            elif name not in ("M7", "M7.PIN", "M7.FILL"):
                sources["other purposes, not judged"] += 1
            elif not path:
                judged.insert(polygon)
                values = dict(layout.properties(iterator.shape().prop_id))
                nets[polygon] = values.get("net", "")
                sources["wires, straps, pins and fill, judged"] += 1
            elif layout.cell(path[0].cell_inst().cell_index).name.startswith("VIA_"):
                judged.insert(polygon)
                sources["via plates, judged"] += 1
            else:
                sources["inside cells and abstracts, not judged"] += 1
            iterator.next()
    return layout, judged, blockages, sources, layers, nets


def m7_tables(part, layers, sources):
    if sources:
        part.tables.append(("M7 shapes by source", ("source", "shapes"),
                            [(text, f"{number}") for text, number in sorted(sources.items())]))
    if layers:
        part.tables.append(("M7 shapes by KLayout layer, blockages included", ("layer", "shapes"),
                            [(f"``{name}``", f"{layers[name]}") for name in sorted(layers)]))


def m7_tracks(design, lef, lef_paths, level):
    import klayout.db as db

    part = Part("tracks")
    part.rule = ("Every fourth M7 track, counted from the die's first M7 track (index 0 mod 4), is kept "
                 "free inside the block for chip nets.")
    layer = lef["layers"].get("M7")
    if layer is None:
        raise ParseError("no M7 in the LEF")
    scale = design["units"]
    layout, judged, blockages, sources, layers, nets = read_m7(design, lef_paths)

    if level == "tile":
        shapes = judged.count()
        part.passed = shapes == 0
        part.method.append(
            "The rule does not apply to a tile. A tile routes on M1 to M6, and the top routes over it on M7, "
            "so the reserved tracks over a tile are kept free by the top's routing and are judged in the "
            "top's report. The tile's own M7 track grid is not the top's, because the tile's origin moves "
            "with its placement.")
        part.method.append(
            "What the part does check is that premise. The DEF is read by KLayout with the LEF files, and "
            "every M7 shape of routing, special routing, pins, fill and via plates is counted. Any such shape "
            "fails the part, because the tile would then reach the top's M7.")
        part.figures.append(("M7 shapes judged", f"{shapes}"))
        m7_tables(part, layers, sources)
        part.counts.append(("shapes on reserved M7 tracks", "n/a", "0", "not applicable"))
        part.count("M7 shapes in the tile", f"{shapes}", part.passed)
        part.console = f"reserved M7 tracks not applicable (M7 shapes {shapes})"
        part.breaches = ("M7 shapes in the tile", ("net", "x1, y1 (um)", "x2, y2 (um)"),
                         [(net_cell(nets, polygon),) + box_row(polygon.bbox(), layout.dbu)
                          for polygon in judged.each()])
        return part

    axis = "X" if layer.get("direction") == "VERTICAL" else "Y"
    patterns = [track for track in design["tracks"] if "M7" in track["layers"] and track["axis"] == axis]
    die_low = design["die"][0] if axis == "X" else design["die"][1]
    die_high = design["die"][2] if axis == "X" else design["die"][3]
    if patterns:
        first = min(patterns, key=lambda track: track["start"])
        start, step, count = first["start"], first["step"], first["count"]
        source = f"the DEF statement ``TRACKS {axis} {start} DO {count} STEP {step} LAYER M7``"
        if len(patterns) > 1:
            source += f", the first of {len(patterns)} M7 patterns along {axis.lower()}"
    else:
        step = round(layer["pitch"] * scale)
        start = die_low + round(layer.get("offset", layer["pitch"] / 2.0) * scale)
        count = (die_high - start) // step + 1
        source = "the technology LEF's pitch and offset from the die's edge, as the DEF has no M7 tracks"
    width = round(layer["width"] * scale)
    half = width / 2.0

    reserved = db.Region()
    x_low, y_low, x_high, y_high = (value / scale for value in design["die"])
    indexes = range(0, count, 4)
    for index in indexes:
        track = (start + index * step) / scale
        if axis == "X":
            box = db.DBox(track - half / scale, y_low, track + half / scale, y_high)
        else:
            box = db.DBox(x_low, track - half / scale, x_high, track + half / scale)
        reserved.insert(box.to_itype(layout.dbu))
    hits = judged.overlapping(reserved)
    covered = reserved.interacting(blockages).count()
    last = (start + indexes[-1] * step) / scale if indexes else None
    along = "x" if axis == "X" else "y"

    part.method.append(
        f"M7 runs {layer.get('direction', 'unset').lower()} in the technology LEF, so its tracks are "
        f"{along} positions. The grid is taken from {source}. Its first track has index 0, and the reserved "
        f"tracks are the indexes 0, 4, 8 and so on. Each is taken as a wire of the layer's width "
        f"({width / scale:g} um) across the whole die, over the tiles too.")
    part.method.append(
        "The DEF is read by KLayout with the LEF files, and every M7 shape of the DEF is collected: routing "
        "and special routing (power straps included), pins, fill and the M7 plates of vias. Shapes inside "
        "standard cells and block abstracts are counted but not judged. A breach is a collected M7 shape "
        "that overlaps a reserved track with some area. Routing blockages on M7 (``M7.BLK``) are how the "
        "tracks are reserved and are allowed. A layout with no M7 shape fails, since nothing would be judged.")
    part.figures += [
        ("M7 direction, width and LEF pitch",
         f"{layer.get('direction', 'unset').lower()}, {layer['width']:g} um, {layer.get('pitch', 0):g} um"),
        ("first track (offset)", f"{along} = {start / scale:.3f} um"),
        ("track pitch", f"{step / scale:.3f} um"),
        ("tracks on the grid", f"{count}"),
        ("reserved tracks", f"{len(indexes)}"),
        ("first and last reserved track",
         "none" if last is None else f"{along} = {start / scale:.3f} and {last:.3f} um"),
        ("die along the tracks' axis", f"{die_low / scale:.3f} to {die_high / scale:.3f} um"),
        ("reserved tracks along an M7 routing blockage", f"{covered}"),
        ("M7 shapes judged", f"{judged.count()}"),
    ]
    m7_tables(part, layers, sources)

    if judged.is_empty():
        part.console = "tracks: no M7 shape in the layout, nothing to judge"
        part.method.append("The layout holds no M7 shape, so nothing was judged and the part fails.")
        part.count("M7 shapes judged", "0", False, "above 0")
        return part
    if not indexes:
        part.console = "tracks: the M7 grid has no track"
        part.count("reserved M7 tracks", "0", False, "above 0")
        return part

    part.passed = hits.is_empty()
    part.count("shapes on reserved M7 tracks", f"{hits.count()}", part.passed)
    part.console = f"shapes on reserved M7 tracks {hits.count()} ({len(indexes)} tracks)"
    rows = []
    for polygon in hits.each():
        box = polygon.bbox()
        low, high = (box.left, box.right) if axis == "X" else (box.bottom, box.top)
        low = low * layout.dbu * scale - half - start
        high = high * layout.dbu * scale + half - start
        first_index = 4 * math.floor(low / (4 * step)) + 4
        last_index = 4 * math.ceil(high / (4 * step)) - 4
        tracks = f"{first_index}" if first_index >= last_index else f"{first_index} to {last_index}"
        rows.append((tracks, net_cell(nets, polygon)) + box_row(box, layout.dbu))
    part.breaches = ("M7 shapes on reserved tracks", ("track", "net", "x1, y1 (um)", "x2, y2 (um)"), rows)
    return part


def net_cell(nets, polygon):
    net = nets.get(polygon)
    if net is None:
        return "via plate"
    return f"``{net}``" if net else "no net"


def box_row(box, dbu):
    return (f"{box.left * dbu:.3f}, {box.bottom * dbu:.3f}", f"{box.right * dbu:.3f}, {box.top * dbu:.3f}")


# clock trunks

def clock_trunks(design, lef, level, clocks, partitions, stub):
    part = Part("trunks")
    allowed = TRUNK_LAYERS[level]
    part.rule = (f"Clock trunks, from the clock ports to the last buffer above the leaf clusters, are routed "
                 f"on {joined(TRUNK_LAYERS['tile'])} in a tile and on {joined(TRUNK_LAYERS['top'])} "
                 "at the top.")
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
    part.method.append(
        f"The clock nets are traced in the NETS section of the DEF from the ports "
        f"{joined(f'``{name}``' for name in clocks)}. The trace passes through every cell that is not a "
        "flip-flop or latch (masters beginning DFF, SDF, DHL or DLL), a memory or other block, or a tile, "
        "and goes on along the nets on its outputs. Pin directions come from the LEF files.")
    part.method.append(
        "A trunk net is a traced net with at least one sink, none of which is a flip-flop, latch or memory. "
        "The root nets and every net down to the last buffer above the leaf clusters are therefore trunks"
        + (", and so are the nets into the tiles' clock pins. The trace stops at a tile, whose own tree is "
           "judged in the tile's report." if level == "top" else ".")
        + " The other traced nets are leaf nets and are not judged.")
    part.method.append(
        f"Each routed segment of a trunk net (DEF ROUTED, from one point to the next) is measured on its "
        f"layer. A breach is a segment off {joined(allowed)} longer than {stub:g} um. Shorter segments "
        "off those layers reach the pins and are reported only. A layout whose "
        "trunk nets have no routed wire fails, since nothing would be judged.")
    if not roots:
        part.console = f"trunks: no net on the ports {' '.join(clocks)}"
        part.method.append("No net is connected to those ports, so nothing was traced and the part fails.")
        part.count("clock root nets", "0", False, "above 0")
        return part

    trunks = []
    leaves = 0
    tree_cells = {}
    tile_pins = 0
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
        tile_pins += kinds.count("partition")
        if sinks and "leaf" not in kinds:
            trunks.append(name)
        else:
            leaves += 1
        for instance, _ in sinks:
            if kind(instance) != "tree":
                continue
            tree_cells[instance] = masters[instance]
            macro = lef["macros"][masters[instance]]
            for pin, data in macro["pins"].items():
                if data["direction"] == "OUTPUT":
                    queue.extend(pin_nets.get((instance, pin), []))

    scale = design["units"]
    lengths = collections.Counter()
    segments = collections.Counter()
    stubs = 0
    stub_length = 0.0
    longest_stub = 0.0
    unrouted = []
    breaches = []
    for name in trunks:
        wires = design["nets"][name]["wires"]
        if not wires:
            unrouted.append(name)
        for layer, x1, y1, x2, y2 in wires:
            length = (abs(x2 - x1) + abs(y2 - y1)) / scale
            lengths[layer] += length
            segments[layer] += 1
            if layer in allowed:
                continue
            if length > stub:
                breaches.append((name, layer, length, x1 / scale, y1 / scale, x2 / scale, y2 / scale))
            else:
                stubs += 1
                stub_length += length
                longest_stub = max(longest_stub, length)
    total = sum(lengths.values())
    breach_length = sum(entry[2] for entry in breaches)
    breach_nets = len({entry[0] for entry in breaches})

    part.figures += [
        ("clock ports", joined(f"``{name}``" for name in clocks)),
        ("root nets", joined(f"``{name}``" for name in sorted(roots))),
        ("traced clock nets", f"{len(seen)}"),
        ("trunk nets", f"{len(trunks)}"),
        ("leaf nets, not judged", f"{leaves}"),
        ("cells traced through", f"{len(tree_cells)}"),
    ]
    if level == "top":
        part.figures.append(("tile clock pins reached", f"{tile_pins}"))
    part.figures += [
        ("trunk layers", joined(allowed)),
        ("trunk wire", f"{total:.2f} um"),
        ("trunk nets without a routed segment", f"{len(unrouted)}"),
        (f"pin access off {joined(allowed)}, {stub:g} um or less a segment",
         f"{stub_length:.2f} um in {stubs} segments, longest {longest_stub:.2f} um"),
    ]
    part.tables.append(("Trunk wire by layer", ("layer", "segments", "length (um)", "share"),
                        [(layer, f"{segments[layer]}", f"{lengths[layer]:.2f}",
                          f"{100.0 * lengths[layer] / total:.1f}%" if total else "n/a")
                         for layer in sorted(lengths, key=layer_order)]))
    cell_masters = collections.Counter(tree_cells.values())
    if cell_masters:
        part.tables.append(("Cells traced through, by master", ("master", "cells"),
                            [(f"``{name}``", f"{number}") for name, number in cell_masters.most_common(LISTED)]))

    if total == 0.0:
        part.console = "trunks: no routed wire on any trunk net, nothing to judge"
        part.method.append("No trunk net has a routed wire, so nothing was judged and the part fails.")
        part.count("routed trunk wire (um)", "0.00", False, "above 0")
        return part

    part.passed = not breaches
    part.count(f"trunk wire off {'-'.join(allowed)} (um)", f"{breach_length:.2f}", part.passed)
    part.count(f"trunk nets with wire off {'-'.join(allowed)}", f"{breach_nets}", part.passed)
    part.console = (f"trunk wire off {'-'.join(allowed)} {breach_length:.2f} um on {breach_nets} nets "
                    f"({len(trunks)} trunk nets)")
    part.breaches = (f"trunk segments off {joined(allowed)} longer than {stub:g} um",
                     ("net", "layer", "length (um)", "from (um)", "to (um)"),
                     [(f"``{name}``", layer, f"{length:.2f}", f"{x1:.3f}, {y1:.3f}", f"{x2:.3f}, {y2:.3f}")
                      for name, layer, length, x1, y1, x2, y2 in breaches])
    return part


# report

def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def wrap(text, indent=""):
    return textwrap.fill(text, width=79, initial_indent=indent, subsequent_indent=indent,
                         break_long_words=False, break_on_hyphens=False)


def heading(text, mark):
    return [text, mark * len(text), ""]


def design_name(path):
    with open(path) as handle:
        for number, text in enumerate(handle):
            words = text.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                return words[1]
            if number > 200:
                break
    return None


def report_text(args, name, design, parts, error):
    what = f"the {args.level} ``{name}``" if name else f"the {args.level}"
    lines = heading(f"Manufacturing rules of {name or args.level}", "=")
    failed = [lower(part.title) for part in parts if not part.passed]
    skipped = [lower(title) for key, title in TITLES.items() if key not in {part.key for part in parts}]
    subject = what[0].upper() + what[1:]
    if error:
        lines += [wrap(f"The rules of {what} could not be checked, because an input could not be read or "
                       "the check stopped on it. The check fails on this error:"), "", "::", "", f"   {error}"]
    elif failed:
        lines.append(wrap(f"{subject} fails the manufacturing rules of the specification (section "
                          f"Manufacturing rules) in its routed layout, on {joined(failed)}. The rows marked "
                          "fail are outside their limits."))
    else:
        lines.append(wrap(f"{subject} meets the manufacturing rules of the specification (section "
                          "Manufacturing rules) in its routed layout. Every count below must be 0, and is."))
    if parts and skipped:
        text = joined(skipped)
        lines += ["", wrap(f"This run was limited to part of the rules, and {text} "
                           f"{'was' if len(skipped) == 1 else 'were'} not checked.")]
    lines.append("")
    rows = [row for part in parts for row in part.counts]
    if rows:
        lines += simple_table(("count", "found", "limit", "result"), rows) + [""]

    lines += heading("Inputs", "-")
    inputs = [("level", args.level), ("design", f"``{name}``" if name else "unknown"),
              ("DEF", f"``{os.path.abspath(args.def_file)}``")]
    if os.path.isfile(args.def_file):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(args.def_file)))
        inputs.append(("DEF written", stamp))
    inputs += [("LEF", f"``{os.path.abspath(path)}``") for path in args.lef]
    if design:
        die = design["die"]
        scale = design["units"]
        inputs += [("die", f"{(die[2] - die[0]) / scale:.3f} x {(die[3] - die[1]) / scale:.3f} um"),
                   ("DEF units", f"{scale} a micron"),
                   ("components and nets", f"{len(design['components'])} and {len(design['nets'])}")]
    lines += simple_table(("input", "value"), inputs) + [""]

    if parts:
        lines += heading("Rules", "-")
        for part in parts:
            lines += [part.title, wrap(part.rule, "   "), ""]
    for part in parts:
        lines += heading(part.title, "-")
        for paragraph in part.method:
            lines += [wrap(paragraph), ""]
        if part.figures:
            lines += simple_table(("figure", "value"), part.figures) + [""]
        for caption, header, rows in part.tables:
            lines += [f"{caption}:", ""] + simple_table(header, rows) + [""]
        if part.breaches is not None:
            caption, header, rows = part.breaches
            if rows:
                shown = rows[:LISTED]
                more = f", the first {LISTED} of {len(rows)}" if len(rows) > LISTED else ""
                lines += [f"{caption[0].upper()}{caption[1:]}{more}:", ""] + simple_table(header, shown) + [""]
            else:
                lines += [f"No {caption}.", ""]
    return "\n".join(line.rstrip() for line in lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--parts", default="padding,tracks,trunks")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--partitions", nargs="*", default=[os.environ.get("CHECK_TILE_CELL", "sdfec_tile")])
    parser.add_argument("--stub", type=float, default=1.0,
                        help="longest trunk wire off the trunk layers, for pin access, in um")
    args = parser.parse_args()

    # a stale report must never stand for this run
    if os.path.exists(args.report):
        os.remove(args.report)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    parts = []
    design = None
    error = None
    name = None
    try:
        name = design_name(args.def_file)
        lef = read_lef(args.lef)
        design = read_def(args.def_file, want_routes=True)
        for key in args.parts.split(","):
            if key == "padding":
                parts.append(padding(design, lef, args.level))
            elif key == "tracks":
                parts.append(m7_tracks(design, lef, args.lef, args.level))
            elif key == "trunks":
                parts.append(clock_trunks(design, lef, args.level, args.clocks, args.partitions, args.stub))
            else:
                raise ParseError(f"unknown part {key}")
    except (ParseError, OSError, KeyError, ValueError, IndexError, ImportError, RuntimeError) as caught:
        error = f"{type(caught).__name__}: {caught}"

    with open(args.report, "w") as handle:
        handle.write(report_text(args, name, design, parts, error))

    label = f"rules {name or args.level}"
    if error:
        print(f"{label}: FAIL: {error}")
        print(f"{label}: report {args.report}")
        return 1
    print(f"{label}: " + ", ".join(part.console for part in parts))
    failed = [part.key for part in parts if not part.passed]
    verdict = f"FAIL ({', '.join(failed)})" if failed else "PASS"
    print(f"{label}: {verdict}, report {args.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
