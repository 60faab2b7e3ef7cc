#!/usr/bin/env python3
"""The functional difference of the routed tile and the resynthesized one,
for an ECO in metal alone: the sinks whose next state changes, the registers
that the new netlist adds, and each new cone resolved against the routed
netlist's nets (a net of the same function, or of its complement, in every
simulated run). It writes no edits: those stand in the ECO file, which
flow/eco2/apply.py checks against this difference."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from netlist_diff import SEEDS, Model, Netlist, pin_direction, read_liberty  # noqa: E402


def sinks(model, netlist, cells, ignore):
    result = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is not None and not cell["sequential"] and model.is_logic(name):
            continue
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == "output" or pin in ("CLK", "SI", "SE", "clk"):
                continue
            result[(name, pin)] = net
    for name in netlist.outputs:
        if not any(name.startswith(prefix) for prefix in ignore):
            result[("port", name)] = name
    return result


class Matcher:
    """Routed nets by their values in every run, and complements."""

    def __init__(self, old_model, new_model, old_runs, new_runs):
        self.old_model, self.new_model = old_model, new_model
        self.old_runs, self.new_runs = old_runs, new_runs
        self.ones = (1 << (64 * 128)) - 1
        self.by_value = {}
        first = old_runs[0]
        for net, value in first.items():
            if net in ("1'b1", "1'b0") or old_model.driver.get(net) is None:
                continue
            rank = 0 if old_model.driver[net][0] != "port" else 1
            entry = self.by_value.get(value)
            if entry is None or (rank, net) < entry:
                self.by_value[value] = (rank, net)

    def match(self, new_net):
        """(routed net, inverted) of the same function as new_net, or None"""
        value = self.new_runs[0].get(new_net)
        for inverted, key in ((False, value), (True, None if value is None else value ^ self.ones)):
            entry = self.by_value.get(key)
            if entry is None:
                continue
            old_net = entry[1]
            if all((old.get(old_net) ^ (self.ones if inverted else 0)) == new.get(new_net)
                   for old, new in zip(self.old_runs, self.new_runs)):
                return old_net, inverted
        return None


def cone(new, new_model, cells, matcher, net, depth, lines, counted, indent=0):
    found = matcher.match(net)
    if found is not None:
        old_net, inverted = found
        lines.append("%s%s = %s%s" % ("  " * indent, net, "!" if inverted else "", old_net))
        return
    kind, pin = new_model.driver.get(net, (None, None))
    if kind is None or kind == "port" or not new_model.is_logic(kind):
        lines.append("%s%s: no routed match, driven by %s" % ("  " * indent, net, kind))
        counted.append(("leaf", net))
        return
    master, pins = new.instances[kind]
    inputs = {p: n for p, n in pins.items() if cells[master]["pins"][p][0] != "output"}
    lines.append("%s%s <= %s %s (%s)" % ("  " * indent, net, master, kind,
                                         " ".join("%s=%s" % item for item in sorted(inputs.items()))))
    counted.append(("cell", master))
    if depth == 0:
        return
    for input_net in inputs.values():
        cone(new, new_model, cells, matcher, input_net, depth - 1, lines, counted, indent + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    holds = {("port", item.split("=")[0]): int(item.split("=")[1]) for item in options.hold}
    routed, new = Netlist(options.routed), Netlist(options.new)
    old_model, new_model = Model(routed, cells, holds), Model(new, cells, holds)
    old_runs, new_runs = [], []
    for seed in range(SEEDS):
        old_runs.append(old_model.simulate(seed))
        new_runs.append(new_model.simulate(seed))
    old_sinks = sinks(old_model, routed, cells, options.ignore)
    new_sinks = sinks(new_model, new, cells, options.ignore)
    matcher = Matcher(old_model, new_model, old_runs, new_runs)

    changed = []
    for key, new_net in sorted(new_sinks.items()):
        if key in old_sinks and not all(old.get(old_sinks[key]) == nv.get(new_net)
                                        for old, nv in zip(old_runs, new_runs)):
            changed.append(key)
    added = sorted(set(new_sinks) - set(old_sinks))
    removed = sorted(set(old_sinks) - set(new_sinks))
    report = {"changed_sinks": ["%s/%s" % key for key in changed],
              "new_sinks": ["%s/%s" % key for key in added],
              "routed_sinks_not_in_new": len(removed), "cones": {}}
    for key in changed + added:
        lines, counted = [], []
        cone(new, new_model, cells, matcher, new_sinks[key], options.depth, lines, counted)
        report["cones"]["%s/%s" % key] = {"cells": sum(1 for k, _ in counted if k == "cell"),
                                          "unmatched_leaves": [n for k, n in counted if k == "leaf"]}
        print("== %s/%s" % key)
        print("\n".join(lines))
    with open(options.summary, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    print("changed sinks %d, new sinks %d" % (len(changed), len(added)))


if __name__ == "__main__":
    main()
