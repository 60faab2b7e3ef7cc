#!/usr/bin/env python3
"""GDS layers whose shapes differ between two layouts of one cell, by XOR."""

import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(tech):
    # the kit's layer table, number/datatype to name, from the technology's layer properties
    names = {}
    technology = db.Technology()
    technology.load(tech)
    path = technology.layer_properties_file
    if not path:
        return names
    path = os.path.join(os.path.dirname(os.path.abspath(tech)), os.path.basename(path))
    text = open(path).read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>([^<]*)</source>", entry)
        name = re.search(r"<name>([^<]*)</name>", entry)
        if source is None:
            continue
        match = re.match(r"\s*(?:(\S+)\s+)?(\d+)/(\d+)", source.group(1))
        if match:
            key = (int(match.group(2)), int(match.group(3)))
            label = name.group(1).split() if name and name.group(1) else []
            # names read "NUMBER / DATATYPE LAYER PURPOSE"
            names.setdefault(key, " ".join(label[-2:]) if len(label) >= 2 else "")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(options.cell) is None:
            sys.exit("%s has no cell %s" % (path, options.cell))
        layouts.append(layout)
    names = layer_names(options.tech) if options.tech else {}

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    lines = []
    changed = []
    store = db.DeepShapeStore()
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.cell(options.cell).begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        count = difference.count()
        name = names.get(key, "")
        lines.append("%-14s %3d/%-3d %8d %12.4f" % (name or "-", key[0], key[1], count, area))
        if count:
            changed.append(name.split()[0] if name else "%d/%d" % key)
    with open(options.out, "w") as handle:
        handle.write("layer          number  shapes  area um2\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("changed: %s\n" % (" ".join(changed) or "none"))


if __name__ == "__main__":
    main()
