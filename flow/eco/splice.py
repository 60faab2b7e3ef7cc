#!/usr/bin/env python3
"""Put the wiring of the rerouted nets into the edited layout's DEF."""

import argparse
import re
import sys


def section(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if start is None or end is None:
        return None
    return start.end(), end.start()


def entries(body):
    items = {}
    order = []
    for chunk in re.split(r"\n(?=    - )", "\n" + body):
        chunk = chunk.strip("\n")
        if not chunk:
            continue
        name = chunk.split()[1]
        items[name] = chunk
        order.append(name)
    return items, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="files naming the rerouted nets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    edited = open(options.edited).read()
    routed = open(options.routed).read()
    names = []
    for path in options.nets:
        names.extend(line.strip() for line in open(path) if line.strip())

    start, end = section(edited, "NETS")
    edited_nets, order = entries(edited[start:end])
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed[routed_start:routed_end])
    missing = [name for name in names if name not in routed_nets or name not in edited_nets]
    if missing:
        sys.exit("splice: nets missing from one of the layouts: %s" % missing[:10])
    unrouted = [name for name in names if "ROUTED" not in routed_nets[name]]
    if unrouted:
        sys.exit("splice: %d nets have no wiring, such as %s" % (len(unrouted), unrouted[:5]))
    for name in names:
        pins = re.sub(r"\s+", " ", edited_nets[name].split("+")[0])
        if re.sub(r"\s+", " ", routed_nets[name].split("+")[0]) != pins:
            sys.exit("splice: net %s has other pins in the routed layout" % name)
        edited_nets[name] = routed_nets[name]
    body = "\n".join(edited_nets[name] for name in order) + "\n"
    text = edited[:start] + body + edited[end:]

    # vias that the router made for the new wiring
    via_span = section(text, "VIAS")
    routed_vias = section(routed, "VIAS")
    if routed_vias is not None:
        new_vias, new_order = entries(routed[routed_vias[0]:routed_vias[1]])
        if via_span is None:
            known, known_order = {}, []
        else:
            known, known_order = entries(text[via_span[0]:via_span[1]])
        extra = [name for name in new_order if name not in known]
        for name in new_order:
            if name in known and known[name] != new_vias[name]:
                sys.exit("splice: via %s differs between the layouts" % name)
        if extra:
            if via_span is None:
                sys.exit("splice: the edited layout has no VIAS section for %d new vias" % len(extra))
            body = "\n".join([known[name] for name in known_order] + [new_vias[name] for name in extra]) + "\n"
            header = re.search(r"^VIAS \d+ ;\n", text, re.M)
            text = text[:header.start()] + "VIAS %d ;\n" % (len(known_order) + len(extra)) + body + \
                text[via_span[1]:]
    with open(options.out, "w") as handle:
        handle.write(text)
    print("splice: %d nets rerouted" % len(names))


if __name__ == "__main__":
    main()
