#!/usr/bin/env python3
"""Applies a metal-only ECO file to a routed netlist and compares the result
with the resynthesized netlist by simulation, sink by sink."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist_diff import SEEDS, Model, Netlist, read_liberty  # noqa: E402
from difference import sinks  # noqa: E402


def read_eco(path):
    nets, spares, pins = [], {}, []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            nets.append(words[1])
        elif words[0] == "spare" and len(words) == 3:
            spares[words[1]] = words[2]
        elif words[0] == "pin" and len(words) == 5:
            pins.append(tuple(words[1:]) + (number,))
        else:
            sys.exit("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    return nets, spares, pins


def apply(netlist, cells, nets, spares, pins, prefix):
    known = set()
    for master, connections in netlist.instances.values():
        known.update(connections.values())
    known.update(netlist.inputs + netlist.outputs)
    for net in nets:
        if net in known:
            sys.exit("net %s exists already" % net)
    known.update(nets)
    touched_spares = set()
    touched_nets = set()
    moved = {}
    for instance, pin, old, new, number in pins:
        if instance not in netlist.instances:
            sys.exit("line %d: no instance %s" % (number, instance))
        master, connections = netlist.instances[instance]
        if pin not in cells[master]["pins"]:
            sys.exit("line %d: %s (%s) has no pin %s" % (number, instance, master, pin))
        if (instance, pin) in moved:
            sys.exit("line %d: %s/%s moves twice" % (number, instance, pin))
        current = connections.get(pin, "-")
        if current != old:
            sys.exit("line %d: %s/%s is on %s, not %s" % (number, instance, pin, current, old))
        if new != "-" and new not in known:
            sys.exit("line %d: no net %s" % (number, new))
        if new == "-":
            del connections[pin]
        else:
            connections[pin] = new
        moved[(instance, pin)] = (old, new)
        touched_nets.update(net for net in (old, new) if net != "-")
        if instance.startswith(prefix):
            touched_spares.add(instance)
    if touched_spares != set(spares):
        sys.exit("spares taken %s differ from those declared %s" % (
            sorted(touched_spares ^ set(spares)), sorted(spares)))
    return moved, touched_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="*", default=[],
                        help="SPARE=REGISTER of the new netlist, or SPARE=~REGISTER where the spare holds it inverted")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--nets", required=True, help="the nets to reroute, one a line")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    routed, new = Netlist(options.routed), Netlist(options.new)
    nets, spares, pins = read_eco(options.eco)
    moved, touched = apply(routed, cells, nets, spares, pins, options.spare_prefix)

    # A register held inverted is compared through an inverter on its
    # output, and its next state inverted.
    inverted = set()
    for item in options.register:
        spare, register = item.split("=")
        if register.startswith("~"):
            register = register[1:]
            inverted.add(register)
        if spare not in spares or spares[spare] != "dff":
            sys.exit("%s is not a spare flip-flop taken by the ECO" % spare)
        if register not in new.instances:
            sys.exit("the new netlist has no register %s" % register)
        master, connections = routed.instances.pop(spare)
        routed.instances[register] = (master, connections)
        routed.order[routed.order.index(spare)] = register
        if register in inverted:
            output = connections["QN"]
            connections["QN"] = output + "_check"
            routed.instances[register + "_check"] = ("INVx1_ASAP7_75t_R", {"A": output + "_check", "Y": output})
            routed.order.append(register + "_check")

    holds = {("port", item.split("=")[0]): int(item.split("=")[1]) for item in options.hold}
    old_model, new_model = Model(routed, cells, holds), Model(new, cells, holds)
    old_sinks = sinks(old_model, routed, cells, options.ignore)
    new_sinks = sinks(new_model, new, cells, options.ignore)
    missing = sorted(set(new_sinks) - set(old_sinks))
    if missing:
        sys.exit("sinks of the new netlist that the edited one lacks: %s" % missing[:10])
    differ = set()
    for seed in range(SEEDS):
        old_values, new_values = old_model.simulate(seed), new_model.simulate(seed)
        ones = (1 << (64 * 128)) - 1
        for key, net in new_sinks.items():
            flip = ones if key[0] in inverted and key[1] == "D" else 0
            if old_values.get(old_sinks[key]) ^ flip != new_values.get(net):
                differ.add(key)
    kinds = {}
    for kind in spares.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = {
        "spares_taken": len(spares),
        "spares_by_kind": dict(sorted(kinds.items())),
        "spares": dict(sorted(spares.items())),
        "existing_cells_rewired": sorted({instance for instance, pin in moved if instance not in spares}),
        "pins_moved": len(moved),
        "nets_added": len(nets),
        "nets_rerouted": len(touched),
        "sinks_compared": len(new_sinks),
        "sinks_differing": sorted("%s/%s" % key for key in differ),
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    with open(options.nets, "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    print("spares taken %d %s, pins moved %d, nets to reroute %d, sinks compared %d, differing %d" % (
        len(spares), summary["spares_by_kind"], len(moved), len(touched), len(new_sinks), len(differ)))
    if differ:
        sys.exit("the edited netlist differs from the new one at %s" % sorted(differ)[:10])


if __name__ == "__main__":
    main()
