#!/usr/bin/env python3
"""Functional difference of a routed netlist and a resynthesized one, as database edits."""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BRACE = re.compile(r"[{}]")
SEQUENTIAL = ("ff", "latch", "statetable", "clock_gating_integrated_cell")
PATTERN_WORDS = 128
SEEDS = 8
BIASES = (0, 0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7, -7)


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        raise ValueError("no Liberty view of %s" % master)
    entry = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "[]", pin))
    if entry is None:
        raise ValueError("%s has no pin %s" % (master, pin))
    return entry[0]


def bus_of(key):
    name = key[1]
    return re.sub(r"(\[\d+\])?(\$\w*)?$", "", name)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# cell functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            sequential = any(re.search(r"\n\s*%s\s*[\(:]" % word, body) for word in SEQUENTIAL)
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block_at(body, bus.end() - 1))
                pins[bus.group(1) + "[]"] = (direction.group(1) if direction else "input", None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def block_at(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.end()]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZERO", text))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"ONES", "ZERO"})
    source = "lambda ONES, ZERO, %s: %s" % (", ".join(names), text) if names else \
        "lambda ONES, ZERO: %s" % text
    return names, eval(source)


# netlists

class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", read_text(path), flags=re.S)
        tokens = TOKEN.findall(text)
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.order = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                position = self.declaration(tokens, position)
            elif token in ("module", "endmodule"):
                while token != "endmodule" and tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "assign":
                raise ValueError("%s: assign statements are not handled" % path)
            else:
                position = self.instance(tokens, position)

    def declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                name = clean(tokens[position])
                bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in
                                                     range(min(width), max(width) + 1)]
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
            position += 1
        return position + 1

    def instance(self, tokens, position):
        master, name = tokens[position], clean(tokens[position + 1])
        assert tokens[position + 2] == "(", (master, name)
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", (name, tokens[position])
            pin = tokens[position + 1]
            position += 3
            net = []
            while tokens[position] != ")":
                net.append(tokens[position])
                position += 1
            position += 1
            if net and net[0] == "{":
                bits = [item for item in split_concatenation(net[1:-1])]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        self.instances[name] = (master, pins)
        self.order.append(name)
        return position + 2


def clean(token):
    return token[1:] if token.startswith("\\") else token


def split_concatenation(tokens):
    items, current = [], []
    for token in tokens:
        if token == ",":
            items.append(current)
            current = []
        else:
            current.append(token)
    items.append(current)
    return items


def net_name(tokens):
    if len(tokens) == 1:
        token = tokens[0]
        if "'" in token:
            return "1'b1" if token.rstrip("_").endswith("1") else "1'b0"
        return clean(token)
    if len(tokens) == 4 and tokens[1] == "[":
        return "%s[%s]" % (clean(tokens[0]), tokens[2])
    raise ValueError("net expression %s" % " ".join(tokens))


# simulation

class Model:
    """Drivers, loads and the value of every net for one set of patterns."""

    def __init__(self, netlist, cells, holds):
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.driver = {}
        self.loads = {}
        self.leaves = {}
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name in netlist.outputs:
            self.loads.setdefault(name, []).append(("port", name))

    def is_logic(self, name):
        master = self.netlist.instances[name][0]
        cell = self.cells.get(master)
        return cell is not None and not cell["sequential"] and \
            all(function is not None for direction, function in cell["pins"].values() if direction == "output")

    def leaf_key(self, net):
        kind, pin = self.driver.get(net, (None, None))
        if kind is None:
            return ("undriven", net)
        if kind == "port":
            return ("port", net)
        return ("pin", kind, pin)

    def simulate(self, seed):
        width = 64 * PATTERN_WORDS
        ones = (1 << width) - 1
        values = {"1'b1": ones, "1'b0": 0}

        def pattern(key):
            if key in self.holds:
                return ones if self.holds[key] else 0
            local = random.Random("%s/%r" % (seed, key))
            group = random.Random("%s/%s" % (seed, bus_of(key)))
            value = 0
            for word in range(PATTERN_WORDS):
                # the first words share one bias, the others draw one for each bus
                bias = BIASES[word % len(BIASES)] if word < len(BIASES) else group.choice(BIASES)
                bits = local.getrandbits(64)
                for _ in range(abs(bias)):
                    bits = bits | local.getrandbits(64) if bias > 0 else bits & local.getrandbits(64)
                value |= bits << (64 * word)
            return value

        functions = {}
        pending = []
        for name in self.netlist.order:
            if self.is_logic(name):
                pending.append(name)
        state = {}
        for net, (kind, pin) in self.driver.items():
            if kind == "port" or not self.is_logic(kind):
                values[net] = pattern(("port", net) if kind == "port" else ("pin", kind, pin))
        for name in pending:
            state[name] = sum(1 for pin, net in self.netlist.instances[name][1].items()
                              if self.cells[self.netlist.instances[name][0]]["pins"][pin][0] != "output"
                              and net not in values)
        ready = [name for name in pending if state[name] == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            for pin, (direction, function) in cell["pins"].items():
                if direction != "output" or pin not in pins:
                    continue
                if function not in functions:
                    functions[function] = compile_function(function)
                names, evaluate = functions[function]
                arguments = [values[pins[input_pin]] if input_pin in pins else 0 for input_pin in names]
                net = pins[pin]
                values[net] = evaluate(ones, 0, *arguments) & ones
                for load, load_pin in self.loads.get(net, []):
                    if load in state:
                        state[load] -= 1
                        if state[load] == 0:
                            ready.append(load)
        if done != len(pending):
            stuck = [name for name in pending if state[name] > 0][:5]
            raise ValueError("combinational loop or undriven input near %s" % stuck)
        return values


# patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports left out of the comparison")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to prefer nets without wires on the held layers")
    parser.add_argument("--held-layers", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    holds = {}
    for item in options.hold:
        port, value = item.split("=")
        holds[("port", port)] = int(value)
    routed = Netlist(options.routed)
    new = Netlist(options.new)
    old_model = Model(routed, cells, holds)
    new_model = Model(new, cells, holds)

    # Nets match where every run agrees. A rare difference (a counter's
    # all-ones detect against a carry of its low bits) escaped two runs.
    signatures = []
    for seed in range(SEEDS):
        signatures.append((old_model.simulate(seed), new_model.simulate(seed)))
    old_first, new_first = signatures[0]

    def same(old_net, new_net):
        return all(old_values.get(old_net) == new_values.get(new_net) for old_values, new_values in signatures)

    # sinks: register data pins, memory inputs and outputs, by name
    def sinks(model, netlist):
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
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.ignore):
                result[("port", name)] = name
        return result

    old_sinks = sinks(old_model, routed)
    new_sinks = sinks(new_model, new)
    missing = sorted(set(new_sinks) - set(old_sinks))
    changed = []
    for key, new_net in sorted(new_sinks.items()):
        if key not in old_sinks:
            continue
        if not same(old_sinks[key], new_net):
            changed.append(key)
    unexpected = [key for key in changed if not key[0].startswith("u_") or key[1] != "D"]
    if missing:
        print("sinks of the new netlist that the routed one lacks: %s" % missing[:10], file=sys.stderr)
    if not changed:
        sys.exit("no register's next state differs")

    held_nets = routed_on(options.def_file, options.held_layers) if options.def_file else set()

    # nets of the routed netlist by signature, preferring logic outputs and
    # nets with no wires on the held layers
    by_signature = {}
    for net, value in old_first.items():
        if net in ("1'b1", "1'b0"):
            continue
        kind = old_model.driver.get(net, (None,))[0]
        if kind is None:
            continue
        rank = 2
        if kind == "port":
            rank = 3
        elif old_model.is_logic(kind):
            master = routed.instances[kind][0]
            rank = 1 if master.startswith(("BUF", "HB")) else 0
        else:
            rank = 0
        if net in held_nets:
            rank += 10
        entry = by_signature.get(value)
        if entry is None or (rank, net) < entry[0]:
            by_signature[value] = ((rank, net), net)

    added, new_nets, reused = [], [], {}
    resolved = {}

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net in ("1'b1", "1'b0"):
            raise ValueError("constant input in a copied cone")
        entry = by_signature.get(new_first.get(net))
        if entry is not None and same(entry[1], net):
            resolved[net] = entry[1]
            reused[net] = entry[1]
            return entry[1]
        kind, pin = new_model.driver.get(net, (None, None))
        if kind is None or kind == "port" or not new_model.is_logic(kind):
            raise ValueError("leaf %s of the new netlist has no match in the routed one" % net)
        master, pins = new.instances[kind]
        target = "%s_net_%d" % (options.prefix, len(new_nets))
        new_nets.append(target)
        resolved[net] = target
        connections = {}
        for cell_pin, cell_net in pins.items():
            direction = cells[master]["pins"][cell_pin][0]
            connections[cell_pin] = target if cell_pin == pin else (
                None if direction == "output" else resolve(cell_net))
        added.append(("%s_cell_%d" % (options.prefix, len(added)), master, connections, kind))
        return target

    rewired = []
    for key in changed:
        instance, pin = key
        rewired.append((instance, pin, old_sinks[key], resolve(new_sinks[key])))

    # sweep: cells of the routed netlist left without a load
    load_count = {net: len(loads) for net, loads in old_model.loads.items()}
    for instance, pin, old_net, new_net in rewired:
        load_count[old_net] -= 1
    for name, master, connections, origin in added:
        for cell_pin, net in connections.items():
            if net is not None and net in old_model.driver:
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    removed_set = set()
    work = [net for net, _ in ((item[2], 0) for item in rewired)]
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0:
            continue
        kind = old_model.driver.get(net, (None,))[0]
        if kind is None or kind == "port" or kind in removed_set or not old_model.is_logic(kind):
            continue
        master, pins = routed.instances[kind]
        outputs = [pins[p] for p, (d, f) in cells[master]["pins"].items() if d == "output" and p in pins]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.append(kind)
        removed_set.add(kind)
        for cell_pin, cell_net in pins.items():
            if cells[master]["pins"][cell_pin][0] != "output":
                load_count[cell_net] -= 1
                work.append(cell_net)
    removed_nets = {pins[p] for name in removed for p, (d, f) in
                    cells[routed.instances[name][0]]["pins"].items()
                    if d == "output" and p in (pins := routed.instances[name][1])}
    # outputs of kept cells that lost every load are left open
    for net, count in load_count.items():
        if count == 0 and net in old_model.driver and old_model.driver[net][0] != "port":
            removed_nets.add(net)
    removed_nets = sorted(removed_nets)

    # nets whose pins change: rerouted
    touched = set(new_nets)
    for instance, pin, old_net, new_net in rewired:
        touched.add(old_net)
        touched.add(new_net)
    for name, master, connections, origin in added:
        touched.update(net for net in connections.values() if net is not None)
    for name in removed:
        touched.update(routed.instances[name][1].values())
    touched -= set(removed_nets)
    touched.discard("1'b0")
    touched.discard("1'b1")

    def odb_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    with open(options.tcl, "w") as handle:
        handle.write("# generated by flow/eco/netlist_diff.py from %s and %s\n" % (options.routed, options.new))
        handle.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n")
        for net in new_nets:
            handle.write("odb::dbNet_create $eco_block %s\n" % net)
        for name, master, connections, origin in added:
            handle.write("eco_add_cell %s %s {%s}\n" % (name, master, " ".join(
                "%s {%s}" % (pin, odb_name(net)) for pin, net in sorted(connections.items()) if net is not None)))
        for instance, pin, old_net, new_net in rewired:
            handle.write("eco_rewire {%s} %s {%s}\n" % (odb_name(instance), pin, odb_name(new_net)))
        for name in removed:
            handle.write("eco_remove_cell {%s}\n" % odb_name(name))
        for net in removed_nets:
            handle.write("eco_remove_net {%s}\n" % odb_name(net))
        handle.write("set eco_touched_nets {%s}\n" % " ".join("{%s}" % odb_name(net) for net in sorted(touched)))
        handle.write("set eco_added_cells {%s}\n" % " ".join(name for name, *_ in added))

    registers = sorted({instance for instance, pin in changed})
    summary = {
        "registers_changed": len(registers),
        "registers": registers,
        "cells_added": len(added),
        "cells_added_by_master": count_masters(master for _, master, _, _ in added),
        "cells_removed": len(removed),
        "cells_removed_by_master": count_masters(routed.instances[name][0] for name in removed),
        "cells_removed_names": sorted(removed),
        "nets_added": len(new_nets),
        "nets_removed": len(removed_nets),
        "nets_rerouted": len(touched),
        "nets_reused": len(set(reused.values())),
        "unexpected_sinks": [list(key) for key in unexpected],
        "held_nets_touched": sorted(net for net in touched if net in held_nets),
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print("registers changed %d, cells added %d, removed %d, nets rerouted %d, reused %d" % (
        len(registers), len(added), len(removed), len(touched), summary["nets_reused"]))
    if unexpected:
        sys.exit("sinks other than register data pins differ: %s" % unexpected[:10])


def routed_on(path, layers):
    """Nets of a DEF with wires or vias on any of the layers."""
    text = read_text(path)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = set()
    pattern = re.compile(r"(?:ROUTED|NEW) (%s)\b" % "|".join(map(re.escape, layers)))
    for entry in re.split(r"\n    - ", text[start:end])[1:]:
        if pattern.search(entry):
            nets.add(entry.split()[0].replace("\\", ""))
    return nets


def count_masters(masters):
    counts = {}
    for master in masters:
        counts[master] = counts.get(master, 0) + 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    main()
