#!/usr/bin/env python3
"""A DEF of the ECO's new cells and rerouted wires alone, for a picture."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="files naming the rerouted nets")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    names = set()
    for path in options.nets:
        names.update(line.strip() for line in open(path) if line.strip())
    head = text[:text.index("\nCOMPONENTS ")]
    head = re.sub(r"\nPINS \d+ ;.*?\nEND PINS", "", head, flags=re.S)
    components = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S).group(1)
    kept = [entry for entry in components.split(" ;\n") if entry.strip().startswith("- " + options.prefix)]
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


if __name__ == "__main__":
    main()
