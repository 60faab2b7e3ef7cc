#!/usr/bin/env python3
"""A DEF of a metal-only ECO's cells and rerouted wires alone, for a picture."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--eco", required=True, help="the ECO file, whose spare and pin lines name the cells")
    parser.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells = set()
    for line in open(options.eco):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] in ("spare", "pin"):
            cells.add(words[1])
    names = {line.strip() for line in open(options.nets) if line.strip()}
    text = open(options.def_file).read()
    head = text[:text.index("\nCOMPONENTS ")]
    head = re.sub(r"\nPINS \d+ ;.*?\nEND PINS", "", head, flags=re.S)
    components = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S).group(1)
    kept = [entry for entry in components.split(" ;\n")
            if entry.split()[1].replace("\\", "") in cells]
    nets = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S).group(1)
    wires = []
    for entry in re.split(r"\n(?=    - )", nets):
        name = entry.split()[1]
        if name in names and "ROUTED" in entry:
            wires.append("    - %s %s" % (name, entry[entry.index("+ ROUTED"):].rstrip(" ;\n")))
    with open(options.out, "w") as handle:
        handle.write(head)
        handle.write("\nCOMPONENTS %d ;\n%s ;\nEND COMPONENTS\n" % (len(kept), " ;\n".join(kept)))
        handle.write("NETS %d ;\n%s ;\nEND NETS\nEND DESIGN\n" % (len(wires), " ;\n".join(wires)))
    if len(kept) != len(cells):
        raise SystemExit("picture: %d of the %d cells found" % (len(kept), len(cells)))


if __name__ == "__main__":
    main()
