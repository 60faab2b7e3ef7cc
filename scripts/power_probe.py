#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import (CLOCKS, SPARE, Design, SplitError, default_liberty, gate_kind,  # noqa: E402
                         read_liberty, read_netlist, read_summary, render, unit_key)

REGISTER = re.compile(r"^(?P<path>.+?)(?P<indices>(\[\d+\])*)\$_[A-Z0-9_]+?_(_\d+)?$")
CORE_CLOCKS = ("core gate", "inferred gate under core")


def rtl_bit(name):
    """(variable, unpacked element indices, bit or None) of a register's instance name"""
    match = REGISTER.match(name)
    if not match:
        raise SplitError(f"register {name} has no name that maps to the RTL")
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group("indices"))]
    element = "".join(f"[{index}]" for index in indices[:-1])
    return match.group("path"), element, indices[-1] if indices else None


class Probe:
    """change counters of RTL variables, and groups that sum them"""

    def __init__(self):
        self.counters = {}
        self.width = {}
        self.lines = []
        self.groups = 0

    def counter(self, variable, element, bit=None):
        key = (variable, element, bit)
        if key not in self.counters:
            self.counters[key] = f"n{len(self.counters)}"
        return self.counters[key]

    def changes(self, bits):
        """counters of whole elements where the group takes every register of one, of single bits elsewhere"""
        by_element = collections.defaultdict(set)
        for variable, element, bit in bits:
            by_element[(variable, element)].add(bit)
        terms = []
        for key in sorted(by_element):
            chosen = by_element[key]
            if None in chosen or chosen == self.width[key]:
                terms.append(self.counter(*key))
            else:
                terms += [self.counter(*key, bit) for bit in sorted(chosen)]
        return " + ".join(terms)

    def group(self, name, kind, unit, clocks, registers, bits):
        clock = clocks[0] if len(clocks) == 1 else "mixed"
        running = "core_running" if all(clock in CORE_CLOCKS for clock in clocks) else "1'b1"
        edge = "ring_clk" if clocks == ["ring clock"] else "clk"
        self.lines.append(f'power_hold #(.NAME("{name}"), .KIND("{kind}"), .UNIT("{unit}"), .CLOCK("{clock}"), '
                          f".REGISTERS({registers})) group{self.groups} "
                          f"(.clk({edge}), .running({running}), .changes({self.changes(bits)}));")
        self.groups += 1

    def declarations(self):
        """a counter for every element taken whole; a flat copy of every element taken bit by bit"""
        lines = []
        flat = {}
        for (variable, element, bit), counter in self.counters.items():
            reference = f"`POWER_TILE.{variable}{element}"
            lines.append(f"longint {counter} = 0;")
            if bit is None:
                lines.append(f"always @({reference}) {counter}++;")
                continue
            if (variable, element) not in flat:
                wire = f"flat{len(flat)}"
                flat[(variable, element)] = wire
                width = max(self.width[(variable, element)]) + 1
                lines.append(f"wire [{width - 1}:0] {wire} = {reference};")
                # the register names count the bits of a packed array from 0 at its last dimension's right end
                lines.append(f"initial if ($bits({reference}) != {width} || $right({reference}, "
                             f"$dimensions({reference})) != 0) "
                             f'$fatal(1, "power probe: {variable}{element} is not {width} bits counted from 0");')
            lines.append(f"always @({flat[(variable, element)]}[{bit}]) {counter}++;")
        return lines


def write_groups(args):
    library = read_liberty(args.liberty or default_liberty())
    netlist = read_netlist(args.netlist, args.cell, library)
    design = Design(netlist, library)
    probe = Probe()

    registers = []
    seen = set()
    for name in sorted(netlist.instances):
        if design.kind[name] != "register" or SPARE.match(name):
            continue
        bit = rtl_bit(name)
        if bit in seen:
            continue
        seen.add(bit)
        registers.append((name, bit, design.unit[name], design.register_clock(name)))
    if not registers:
        raise SplitError(f"{args.netlist}: no register")

    for name, (variable, element, bit), unit, clock in registers:
        probe.width.setdefault((variable, element), set()).add(bit)
    for key, bits in probe.width.items():
        if None in bits and len(bits) > 1:
            raise SplitError(f"{key[0]}{key[1]} is named both as one bit and as a vector")

    by_unit = collections.defaultdict(list)
    by_clock = collections.defaultdict(list)
    by_gate = collections.defaultdict(list)
    data = collections.defaultdict(list)
    for name, bit, unit, clock in registers:
        by_unit[unit].append(bit)
        by_clock[(unit, clock)].append(bit)
        source = design.clock[name]
        if source[0] == "gate" and gate_kind(source[1]) == "inferred":
            by_gate[source[1]].append((bit, unit, clock))
        if re.fullmatch(r"u_(chan|ext)\[\d+\]\.read_data", bit[0]):
            data[unit].append(bit)

    for unit in sorted(by_unit, key=unit_key):
        clocks = sorted({clock for (owner, clock) in by_clock if owner == unit}, key=CLOCKS.index)
        probe.group(unit, "unit", unit, clocks, len(by_unit[unit]), by_unit[unit])
    for (unit, clock) in sorted(by_clock, key=lambda key: (unit_key(key[0]), CLOCKS.index(key[1]))):
        probe.group(f"{unit} {clock}", "clock", unit, [clock], len(by_clock[(unit, clock)]), by_clock[(unit, clock)])
    for unit in sorted(data, key=unit_key):
        clocks = sorted({design.register_clock(name) for name, bit, owner, _ in registers
                         if owner == unit and bit in data[unit]}, key=CLOCKS.index)
        probe.group(f"{unit} read_data", "read_data", unit, clocks, len(data[unit]), data[unit])
    for gate in sorted(by_gate, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        members = by_gate[gate]
        probe.group(gate, "inferred", members[0][1], [members[0][2]], len(members), [bit for bit, _, _ in members])

    enables = []
    for name in sorted(netlist.instances):
        if design.kind[name] == "gate" and gate_kind(name) != "inferred":
            if not name.endswith(".u_icg"):
                raise SplitError(f"clock gate {name} is not the u_icg of a clock_gate instance")
            path = name[:-len(".u_icg")]
            enables.append(f'power_duty #(.NAME("{path}.enable"), .KIND("gate")) duty{len(enables)} '
                           f"(.clk(clk), .enable(`POWER_TILE.{path}.enable));")

    with open(args.output, "w") as handle:
        handle.write(f"// register groups of {args.cell} from {args.netlist}\n")
        for line in probe.declarations() + probe.lines + enables:
            handle.write(line + "\n")
    print(f"{args.output}: {len(registers)} registers in {probe.groups} groups, {len(probe.counters)} counters, "
          f"{len(enables)} gate enables")
    return 0


# the simulator's log

RUN = re.compile(r"^POWER RUN cycles (\d+) ring_cycles (\d+) frames (\d+) ns ([\d.]+)$")
DUTY = re.compile(r"^POWER DUTY (\S+) (\S+) cycles (\d+) of (\d+)$")
OPERAND = re.compile(r"^POWER OPERAND (\S+) bits (\d+) cycles (\d+) used (\d+) toggles (\d+) used_toggles (\d+) "
                     r"held (\d+)$")
HOLD = re.compile(r"^POWER HOLD (\S+) (\S+) (.+) \"([^\"]+)\" registers (\d+) edges (\d+) held (\d+) "
                  r"running (\d+) running_held (\d+)$")


def read_log(path):
    if not os.path.isfile(path):
        raise SplitError(f"probe log {path}: no such file")
    run = None
    duties = []
    holds = []
    operands = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("POWER "):
                continue
            if match := RUN.match(line):
                run = {"cycles": int(match.group(1)), "ring_cycles": int(match.group(2)),
                       "frames": int(match.group(3)), "ns": float(match.group(4))}
            elif match := DUTY.match(line):
                duties.append({"name": match.group(2), "kind": match.group(1), "cycles": int(match.group(3)),
                               "of": int(match.group(4))})
            elif match := HOLD.match(line):
                holds.append({"kind": match.group(1), "unit": match.group(2), "name": match.group(3),
                              "clock": match.group(4), "registers": int(match.group(5)),
                              "edges": int(match.group(6)), "held": int(match.group(7)),
                              "running": int(match.group(8)), "running_held": int(match.group(9))})
            elif match := OPERAND.match(line):
                operands.append({"name": match.group(1), "bits": int(match.group(2)), "cycles": int(match.group(3)),
                                 "used": int(match.group(4)), "toggles": int(match.group(5)),
                                 "used_toggles": int(match.group(6)), "held": int(match.group(7))})
            else:
                raise SplitError(f"{path}: cannot read '{line[:80]}'")
    if run is None or not duties or not holds:
        raise SplitError(f"{path}: no complete probe report (run, duties and register groups); did the run end?")
    if not operands:
        raise SplitError(f"{path}: the probe report has no operand counts")
    if run["frames"] == 0:
        raise SplitError(f"{path}: the tile decoded no frame")
    return {"run": run, "duties": duties, "holds": holds, "operands": operands}


def natural(name):
    return [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", name)]


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def summary_tables(probe, split, rst):
    run = probe["run"]
    out = [render("run", ["clk cycles", "ring_clk cycles", "frames of the tile", "ns"],
                  [[run["cycles"], run["ring_cycles"], run["frames"], f"{run['ns']:.1f}"]], rst)]

    rows = []
    order = {"port": 0, "gate": 1}
    for duty in sorted(probe["duties"], key=lambda duty: (order.get(duty["kind"], 2), natural(duty["name"]))):
        rows.append([duty["name"], duty["kind"], duty["cycles"], share(duty["cycles"], duty["of"]),
                     f"{duty['cycles'] / run['frames']:.0f}"])
    out.append(render("enables: cycles in which each is high", ["signal", "kind", "cycles", "% of cycles",
                                                                 "cycles a frame"], rows, rst))

    operands = collections.defaultdict(collections.Counter)
    for operand in probe["operands"]:
        base = re.sub(r"\[\d+\]$", "", operand["name"])
        operands[base].update({key: value for key, value in operand.items() if key != "name"})
        operands[base]["instances"] += 1
    cones = split.get("operands", {}) if split else {}
    rows = []
    for name, counts in operands.items():
        toggles = counts["toggles"]
        saved = (toggles - counts["held"]) / toggles if toggles else 0.0
        row = [name, counts["bits"], share(counts["used"], counts["cycles"]),
               f"{toggles / counts['bits'] / (counts['cycles'] / counts['instances']):.4f}",
               share(toggles - counts["used_toggles"], toggles), f"{100 * saved:.1f}"]
        if split:
            if name not in cones:
                raise SplitError(f"the split has no cells for the operand {name}")
            cone = cones[name]
            total = cone["repeater_mw"] + cone["driver_mw"]
            row += [f"{cone['repeaters']} + {cone['drivers']}", f"{cone['repeater_mw']:.3f}",
                    f"{cone['driver_mw']:.3f}", f"{total * saved:.3f}"]
        rows.append(row)
    header = ["operand", "bits", "% of cycles used", "toggles a bit a cycle", "% of toggles unused", "% saved if held"]
    if split:
        header += ["cells, repeaters + drivers", "repeaters mW", "drivers mW", "saved if held mW"]
    out.append(render("operands: toggles outside the cycles that use them, and those that holding would save",
                      header, rows, rst))

    registers = split["registers"] if split else {}
    clock_mw = split.get("register_clock_mw", {}) if split else {}
    rows = []
    for hold in probe["holds"]:
        if hold["kind"] not in ("unit", "clock", "read_data"):
            continue
        row = [hold["name"], hold["registers"], share(hold["held"], hold["edges"]),
               share(hold["running_held"], hold["running"]) if hold["running"] < hold["edges"] else ""]
        if split:
            if hold["kind"] == "unit":
                power = sum(registers.get(hold["unit"], {}).values())
                pin = sum(clock_mw.get(hold["unit"], {}).values())
            else:
                power = registers.get(hold["unit"], {}).get(hold["clock"], 0.0)
                pin = clock_mw.get(hold["unit"], {}).get(hold["clock"], 0.0)
            row += [f"{power:.3f}", f"{pin:.3f}"]
        rows.append(row)
    header = ["register group", "registers", "idle % of clk edges", "idle % of core edges"]
    if split:
        header += ["mW", "clock pins mW"]
    out.append(render("register groups: edges at which the whole group holds its value", header, rows, rst))

    gates = collections.defaultdict(list)
    for hold in probe["holds"]:
        if hold["kind"] == "inferred":
            gates[(hold["unit"], hold["clock"])].append(hold)
    rows = []
    for (unit, clock) in sorted(gates, key=lambda key: unit_key(key[0])):
        members = gates[(unit, clock)]
        count = sum(hold["registers"] for hold in members)
        held = sum(hold["held"] * hold["registers"] for hold in members)
        edges = sum(hold["edges"] * hold["registers"] for hold in members)
        low = min(hold["held"] / hold["edges"] for hold in members)
        high = max(hold["held"] / hold["edges"] for hold in members)
        rows.append([unit, clock, len(members), count, share(held, edges), f"{100 * low:.1f}", f"{100 * high:.1f}"])
    out.append(render("registers behind inferred gates, by unit: idle share of clk edges",
                      ["unit", "clock", "gates", "registers", "idle %, weighted", "lowest %", "highest %"], rows, rst))
    return "\n".join(out)


def summarize(args):
    probe = read_log(args.log)
    split = read_summary(args.split) if args.split else None
    print(summary_tables(probe, split, args.rst))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(probe, handle, indent=1)
            handle.write("\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="register groups for the power probe, and its report")
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups", help="write the probe's register groups from a netlist")
    groups.add_argument("--netlist", required=True)
    groups.add_argument("--cell", required=True)
    groups.add_argument("--liberty", action="append")
    groups.add_argument("--output", required=True)
    report = commands.add_parser("summary", help="tables of the probe's report in a simulator log")
    report.add_argument("--log", required=True)
    report.add_argument("--split", help="power_split.py's summary of the same level, for the power columns")
    report.add_argument("--json")
    report.add_argument("--rst", action="store_true")
    args = parser.parse_args()
    try:
        return write_groups(args) if args.command == "groups" else summarize(args)
    except SplitError as error:
        print(f"power_probe: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
