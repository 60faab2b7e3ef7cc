#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib

STANDARD_LIBS = "asap7sc7p5t_*_{vt}_TT_*.lib*"
MACRO_LIBS = ("fakeram_256x64.lib", "fakeregfile_128x64.lib")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INFERRED_GATE = re.compile(r"^clockgate\$")
SPARE = re.compile(r"^spare_")
TOLERANCE = 0.001

UNIT_ORDER = ("u_ctrl", "u_bank_map", "u_chan", "u_ext", "u_front", "u_delay", "u_decoder", "u_select",
              "u_counters", "u_ring_node", "u_in_skid", "u_out_skid", "u_core_reset", "u_ring_reset", "tile",
              "clock tree", "spares", "physical")

# register clocks, in table order
CLOCKS = ("ungated", "core gate", "inferred gate", "inferred gate under core", "memory data gate", "instantiated gate",
          "ring clock")

PART_ORDER = ("memory clock pins", "memory data pins and leakage", "memory estimate", "clock tree buffers",
              "memory clock buffers", "clock gates", "registers", "combinational", "spares", "physical")
MEMORY_PARTS = PART_ORDER[:3]


class SplitError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise SplitError(f"{what} {path}: no such file")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty

LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_PIN = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{")
LIB_DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
LIB_CLOCK = re.compile(r"\bclock\s*:\s*\"?true\"?\s*;")
LIB_STORAGE = re.compile(r"\b(ff|latch|ff_bank|latch_bank)\s*\(")
LIB_GATING = re.compile(r"\bclock_gating_integrated_cell\s*:")
LIB_MEMORY = re.compile(r"\bmemory\s*\(\s*\)\s*\{")
LIB_CAP_UNIT = re.compile(r"\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
LIB_VOLTAGE_UNIT = re.compile(r"\bvoltage_unit\s*:\s*\"?([\d.]+)(\w*)\"?")
LIB_POWER_TABLE = re.compile(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", re.S)
CAP_SCALE_PF = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SplitError("unbalanced braces in a Liberty file")


def read_liberty(paths):
    """cell -> pins and their directions, clock pins, kind (register, gate, macro or logic), pJ a clock transition"""
    cells = {}
    for path in paths:
        need_file(path, "Liberty")
        text = read_text(path)
        cap = LIB_CAP_UNIT.search(text)
        volt = LIB_VOLTAGE_UNIT.search(text)
        if not cap or not volt:
            raise SplitError(f"{path}: no capacitive_load_unit or voltage_unit")
        energy_pj = float(cap.group(1)) * CAP_SCALE_PF[cap.group(2).lower()] * float(volt.group(1)) ** 2
        starts = [match for match in LIB_CELL.finditer(text)]
        if not starts:
            raise SplitError(f"{path}: no cell")
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"pins": {}, "clocks": set(), "energy_pj": {}}
            if LIB_GATING.search(body):
                cell["kind"] = "gate"
            elif LIB_MEMORY.search(body):
                cell["kind"] = "macro"
            elif LIB_STORAGE.search(body):
                cell["kind"] = "register"
            else:
                cell["kind"] = "logic"
            pins = list(LIB_PIN.finditer(body))
            for index, pin in enumerate(pins):
                pin_end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
                pin_text = body[pin.end():pin_end]
                direction = LIB_DIRECTION.search(pin_text)
                if direction:
                    cell["pins"][pin.group(2)] = direction.group(1)
                if LIB_CLOCK.search(pin_text):
                    cell["clocks"].add(pin.group(2))
                    if cell["kind"] == "macro":
                        group = body[pin.start():block_end(body, pin.end() - 1)]
                        values = [float(value) for _, table in LIB_POWER_TABLE.findall(group)
                                  for value in re.findall(r"[-+\d.eE]+", table)]
                        if not values:
                            raise SplitError(f"{path}: clock pin {pin.group(2)} of {match.group(1)} has no power table")
                        cell["energy_pj"][pin.group(2)] = sum(values) / len(values) * energy_pj
            cells.setdefault(match.group(1), cell)
    return cells


def default_liberty():
    """the kit's typical libraries, as sign-off's power reads them"""
    if "FLOW_HOME" not in os.environ:
        raise SplitError("FLOW_HOME is not set, so the kit's Liberty files are not found; give --liberty")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(kit, STANDARD_LIBS.format(vt=vt))))
    return paths + [os.path.join(kit, name) for name in MACRO_LIBS]


# netlist

NET_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)"
                       r"|([()\[\]{}.,;:]))")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokens_of(path, text):
    tokens = []
    position = 0
    line = 1
    while True:
        match = NET_TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if not rest.strip():
                return tokens
            line += text.count("\n", 0, position)
            raise SplitError(f"{path}:{line}: cannot parse near '{rest.strip()[:40]}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("const", match.group(3)))
        elif match.group(4):
            tokens.append(("number", match.group(4)))
        else:
            tokens.append(("punct", match.group(5)))


def read_netlist(path, cell, library):
    need_file(path, "netlist")
    tokens = tokens_of(path, strip_comments(read_text(path)))
    netlist = Netlist()
    index = 0
    found = False

    def take(kind=None, value=None):
        nonlocal index
        if index >= len(tokens):
            raise SplitError(f"{path}: ends inside a statement")
        token = tokens[index]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise SplitError(f"{path}: expected {value or kind}, found '{token[1]}' (token {index})")
        index += 1
        return token[1]

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    while index < len(tokens):
        if take("name") != "module":
            raise SplitError(f"{path}: text outside a module near '{tokens[index - 1][1]}'")
        module = take("name")
        if found or module != cell:
            raise SplitError(f"{path}: module {module} besides {cell}, but the netlist must be one flat module")
        found = True
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take("name")
            if word in DECLARATIONS:
                high = low = None
                if peek() == "[":
                    take("punct", "[")
                    high = int(take("number"))
                    take("punct", ":")
                    low = int(take("number"))
                    take("punct", "]")
                while True:
                    name = take("name")
                    if word in ("input", "output", "inout"):
                        bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                             range(min(low, high), max(low, high) + 1)]
                        for bit in bits:
                            netlist.ports[bit] = word
                    if take("punct") == ";":
                        break
                continue
            if word == "assign":
                raise SplitError(f"{path}: assign statements are not read; the netlist must connect cells only")
            if word not in library:
                raise SplitError(f"{path}: cell {word} is in no Liberty file read")
            name = take("name")
            pins = {}
            take("punct", "(")
            while peek() != ")":
                take("punct", ".")
                pin = take("name")
                take("punct", "(")
                nets = []
                while peek() != ")":
                    token = tokens[index]
                    index += 1
                    if token[0] == "name":
                        nets.append(token[1])
                    elif token[0] == "const":
                        nets.append(None)
                    elif token[1] not in "{},":
                        raise SplitError(f"{path}: unexpected '{token[1]}' on pin {pin} of {name}")
                take("punct", ")")
                pins[pin] = [net for net in nets if net is not None]
                if peek() == ",":
                    take("punct", ",")
            take("punct", ")")
            take("punct", ";")
            netlist.instances[name] = (word, pins)
        take("name", "endmodule")
    if not found:
        raise SplitError(f"{path}: no module {cell}")

    for name, (master, pins) in netlist.instances.items():
        directions = library[master]["pins"]
        for pin, nets in pins.items():
            direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise SplitError(f"{path}: pin {pin} of {name} is not a pin of {master}")
            for net in nets:
                if direction == "output":
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


# classification

def unit_of_name(name):
    if "." not in name:
        return "tile"
    return name.split(".", 1)[0]


def gate_kind(name):
    if INFERRED_GATE.match(name):
        return "inferred"
    if name.startswith("u_core_gate."):
        return "core"
    if ".u_data_gate." in name:
        return "data"
    if re.search(r"\.u_(macro|read|write)_gate\.", name):
        return "memory"
    return "instantiated"


class Design:
    """every instance of a netlist with its unit, its part and, for clocked cells, its clock"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.kind = {name: library[master]["kind"] for name, (master, _) in netlist.instances.items()}
        self.clock_cells = set()
        self.root = {}
        self.unit = {}
        self.clock = {}
        self.gate_units = {}
        self.mixed_gates = []
        self.shared_logic = 0
        self._trace_clocks()
        self._gate_units()
        self._logic_units()

    def inputs(self, name):
        master, pins = self.netlist.instances[name]
        directions = self.library[master]["pins"]
        return [(pin, net) for pin, nets in pins.items() if directions.get(pin) != "output" for net in nets]

    def outputs(self, name):
        master, pins = self.netlist.instances[name]
        directions = self.library[master]["pins"]
        return [net for pin, nets in pins.items() if directions.get(pin) == "output" for net in nets]

    def clock_pins(self, name):
        master, pins = self.netlist.instances[name]
        return [(pin, nets[0]) for pin, nets in pins.items() if pin in self.library[master]["clocks"] and nets]

    def source(self, net):
        """the port or clock gate that a clock net comes from, through buffers and inverters"""
        path = []
        while True:
            if net in self.root:
                source = self.root[net]
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                source = ("port", net) if net in self.netlist.ports else ("open", net)
                break
            name = driver[0]
            if self.kind[name] == "gate":
                source = ("gate", name)
                break
            data = [net for pin, net in self.inputs(name)]
            if self.kind[name] != "logic" or len(data) != 1:
                source = ("logic", name)
                break
            self.clock_cells.add(name)
            path.append(net)
            net = data[0]
        for step in path:
            self.root[step] = source
        return source

    def _trace_clocks(self):
        for name in self.netlist.instances:
            if self.kind[name] in ("register", "gate", "macro"):
                for pin, net in self.clock_pins(name):
                    source = self.source(net)
                    if source[0] in ("open", "logic"):
                        raise SplitError(f"clock pin {pin} of {name} comes from {source[0]} {source[1]}, "
                                         "not from a port or a clock gate")
                    self.clock[name] = source
        for name in self.clock_cells:
            self.clock[name] = self.source(self.outputs(name)[0])

    def register_clock(self, name):
        source = self.clock[name]
        if source[0] == "port":
            return "ring clock" if source[1] == "ring_clk" else "ungated"
        kind = gate_kind(source[1])
        if kind == "inferred":
            above = self.clock[source[1]]
            return "inferred gate under core" if above[0] == "gate" else "inferred gate"
        if kind == "core":
            return "core gate"
        if kind == "data":
            return "memory data gate"
        if kind == "instantiated":
            return "instantiated gate"
        raise SplitError(f"register {name} is clocked by {source[1]}, a gate of no known kind")

    def _gate_units(self):
        clocked = collections.defaultdict(collections.Counter)
        for name, kind in self.kind.items():
            if kind in ("register", "macro") and not SPARE.match(name):
                source = self.clock[name]
                if source[0] == "gate":
                    clocked[source[1]][unit_of_name(name)] += 1
        for name, kind in self.kind.items():
            if kind != "gate":
                continue
            if gate_kind(name) == "inferred":
                if not clocked[name]:
                    raise SplitError(f"inferred clock gate {name} clocks no register")
                units = clocked[name].most_common()
                if len(units) > 1:
                    self.mixed_gates.append(name)
                self.gate_units[name] = units[0][0]
            elif gate_kind(name) == "instantiated" and clocked[name]:
                self.gate_units[name] = clocked[name].most_common()[0][0]
            else:
                unit = unit_of_name(name)
                self.gate_units[name] = "tile" if unit == "u_core_gate" else unit

    def _fixed_unit(self, name):
        """the unit of a cell that its own name or its clock settles, or None for logic"""
        kind = self.kind[name]
        if SPARE.match(name):
            return "spares"
        if kind == "gate":
            return self.gate_units[name]
        if kind in ("register", "macro"):
            return unit_of_name(name)
        return None

    def _cone(self, start, forward):
        """units that a logic cell feeds (forward) or is fed by, through other logic cells"""
        memo = self._sinks if forward else self._sources
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if memo.get(name) is not None or (name in memo and not expanded):
                continue
            if forward:
                neighbours = [load for net in self.outputs(name) for load, pin in self.netlist.loads.get(net, [])]
            else:
                neighbours = [self.netlist.drivers[net][0] for pin, net in self.inputs(name)
                              if net in self.netlist.drivers]
            logic = [other for other in neighbours
                     if self._fixed_unit(other) is None and other not in self.clock_cells]
            if not expanded:
                memo[name] = None
                stack.append((name, True))
                stack.extend((other, False) for other in logic if other not in memo)
                continue
            units = set()
            for other in neighbours:
                fixed = self._fixed_unit(other)
                if fixed is not None:
                    if fixed != "spares":
                        units.add(fixed)
                elif other not in self.clock_cells and memo.get(other):
                    units |= memo[other]
            memo[name] = frozenset(units)
        return memo[start] or frozenset()

    def _logic_units(self):
        self._sinks = {}
        self._sources = {}
        for name in self.netlist.instances:
            fixed = self._fixed_unit(name)
            if fixed is not None:
                self.unit[name] = fixed
                continue
            if name in self.clock_cells:
                source = self.clock[name]
                below = source[1] if source[0] == "gate" else None
                if name.startswith("clkbuf_memory_"):
                    loads = [load for net in self.outputs(name) for load, pin in self.netlist.loads.get(net, [])]
                    self.unit[name] = unit_of_name(loads[0]) if loads else "clock tree"
                elif below and gate_kind(below) in ("inferred", "data", "memory", "instantiated"):
                    self.unit[name] = self.gate_units[below]
                else:
                    self.unit[name] = "clock tree"
                continue
            sinks = self._cone(name, True)
            if len(sinks) == 1:
                self.unit[name] = next(iter(sinks))
                continue
            sources = self._cone(name, False)
            if len(sources) == 1:
                self.unit[name] = next(iter(sources))
            else:
                self.unit[name] = "tile"
                self.shared_logic += 1

    def part(self, name):
        kind = self.kind[name]
        if SPARE.match(name):
            return "spares", "spare cells"
        if kind == "macro":
            return "memory", self.netlist.instances[name][0]
        if kind == "gate":
            return "clock gates", {"inferred": "inferred gates", "core": "core gate", "memory": "memory gates",
                                   "data": "memory data gates", "instantiated": "instantiated gates"}[gate_kind(name)]
        if kind == "register":
            return "registers", self.register_clock(name)
        if name in self.clock_cells:
            if name.startswith("clkbuf_memory_"):
                return "memory clock buffers", "memory clock buffers"
            source = self.clock[name]
            if source[0] == "port":
                return "clock tree buffers", "ring clock tree" if source[1] == "ring_clk" else "clk tree"
            return "clock tree buffers", {"inferred": "below inferred gates", "core": "core clock tree",
                                          "data": "below memory data gates", "memory": "below memory gates",
                                          "instantiated": "below instantiated gates"}[gate_kind(source[1])]
        return "combinational", "combinational"


# power report

def read_instances(path):
    need_file(path, "instance power report")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SplitError(f"{path}:1: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: a power figure is not a number: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise SplitError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows


def read_activity(path):
    need_file(path, "activity annotation")
    activity = {}
    pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not activity:
        raise SplitError(f"{path}: no activity annotation")
    return activity


def read_report(path):
    need_file(path, "sign-off report")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    for figure in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(figure), (int, float)):
            raise SplitError(f"{path}: no figure {figure}")
    return figures


def read_estimates(path):
    need_file(path, "limits")
    with open(path, "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not estimates:
        raise SplitError(f"{path}: no [power] macro_mw")
    return estimates


def memory_pins(name, master, internal, library, activity):
    """power of each clock pin of a memory: its transitions in the run times the Liberty energy of one"""
    pins = {}
    for pin in sorted(library[master]["clocks"]):
        key = f"{name}.{pin}"
        if key not in activity:
            raise SplitError(f"no activity for the memory clock pin {key}")
        pins[pin] = (activity[key] * library[master]["energy_pj"][pin] * 1e-12, activity[key] / 2e9)
    clock_w = sum(power for power, _ in pins.values())
    if clock_w > internal * (1 + 1e-6):
        raise SplitError(f"{name}: its clock pins' power from Liberty and activity, {clock_w * 1e3:.4f} mW, "
                         f"exceeds its internal power {internal * 1e3:.4f} mW")
    return pins


def edge_energy(clocked):
    """pJ a clock transition costs a register of each cell"""
    # the median over the registers of the cell whose outputs never toggled, whose internal power is all
    # clock, or the least that any register of the cell draws a transition where none is quiet
    quiet = collections.defaultdict(list)
    least = {}
    for name, master, unit, clock, internal, edges, still in clocked:
        if edges > 0:
            least[master] = min(least.get(master, float("inf")), internal / edges * 1e12)
            if still:
                quiet[master].append(internal / edges * 1e12)
    return {master: sorted(quiet[master])[len(quiet[master]) // 2] if quiet[master] else value
            for master, value in least.items()}


# operands of the memories and the decoders

# memory data pins by the RTL operand that drives them; a read address is the channel address of its bank
OPERAND_PINS = {("fakeram_256x64", "addr_in"): "chan_address", ("fakeram_256x64", "wd_in"): "chan_write_data",
                ("fakeregfile_128x64", "raddr_in"): "chan_address",
                ("fakeregfile_128x64", "waddr_in"): "ext_write_address",
                ("fakeregfile_128x64", "wdata_in"): "ext_write_data",
                ("fakeregfile_128x64", "wmask_in"): "ext_write_mask"}
SYNDROME = re.compile(r"^u_front\.tp_syndrome\[")
LANE_SOURCES = re.compile(r"^(u_front\.sym_rel\[|u_select\.started\[1[0-3]\]\$)")


def operand_cones(design, power, register_data):
    """cells that carry each operand, split into repeaters and the cells that drive them"""
    netlist = design.netlist

    def repeater(name):
        return design.kind[name] == "logic" and name not in design.clock_cells and len(design.inputs(name)) == 1

    cones = collections.defaultdict(lambda: {"pins": 0, "sources": 0, "repeaters": set(), "roots": set()})

    # back from the memory pins through buffers and inverters
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            operand = OPERAND_PINS.get((master, pin))
            if operand is None:
                continue
            cone = cones[operand]
            cone["pins"] += len(nets)
            for net in nets:
                while net in netlist.drivers:
                    driver = netlist.drivers[net][0]
                    if not repeater(driver):
                        cone["roots"].add(driver)
                        break
                    cone["repeaters"].add(driver)
                    net = design.inputs(driver)[0][1]

    # forward from the syndrome registers through buffers and inverters
    cone = cones["tp_syndrome"]
    cone["roots"] = {name for name in netlist.instances if SYNDROME.match(name)}
    frontier = list(cone["roots"])
    while frontier:
        for net in design.outputs(frontier.pop()):
            for load, pin in netlist.loads.get(net, []):
                if repeater(load) and load not in cone["repeaters"]:
                    cone["repeaters"].add(load)
                    frontier.append(load)
    cone["sources"] = len(cone["roots"])

    # the lane window: every cell computed from the windowed reliabilities and the cycle flags alone
    sources = {name for name in netlist.instances if LANE_SOURCES.match(name)}
    cone = cones["lane_rel"]
    pure = set()
    changed = True
    while changed:
        changed = False
        candidates = {load for name in sources | pure for net in design.outputs(name)
                      for load, pin in netlist.loads.get(net, [])}
        for name in candidates - pure:
            if design.kind[name] != "logic" or name in design.clock_cells:
                continue
            drivers = [netlist.drivers.get(net, (None,))[0] for pin, net in design.inputs(name)]
            if all(driver in sources or driver in pure for driver in drivers):
                pure.add(name)
                changed = True
    cone["repeaters"] = pure
    cone["sources"] = len(sources)

    def dynamic(names):
        return sum(register_data.get(name, 0.0) if design.kind[name] == "register" else power[name][0] + power[name][1]
                   for name in names) * 1e3

    result = {}
    for operand, cone in cones.items():
        result[operand] = {"pins": cone["pins"], "sources": cone["sources"], "repeaters": len(cone["repeaters"]),
                           "repeater_mw": dynamic(cone["repeaters"]), "drivers": len(cone["roots"]),
                           "driver_mw": dynamic(cone["roots"])}
    return result, cones


def activity_classes(design, rows, activity, edge_pj, beat_cells):
    """logic power by what sets its pace: every clock cycle, the tile's frames, or the beats on the input spine"""
    # clock pins on clk and ring_clk and leakage run in every cycle; the input skid and the channel write data
    # follow the spine, which carries every tile's beats; the rest runs only while the tile has a frame
    classes = collections.Counter()
    for name, master, internal, switching, leakage, total in rows:
        if name not in design.netlist.instances or design.kind[name] == "macro":
            continue
        if SPARE.match(name):
            classes["cycles"] += total
            continue
        classes["cycles"] += leakage
        dynamic = internal + switching
        kind = design.kind[name]
        source = design.clock.get(name)
        on_clk = source is not None and (source[0] == "port" or (gate_kind(source[1]) == "inferred"
                                                                 and design.clock[source[1]][0] == "port"))
        if kind == "gate" or name in design.clock_cells:
            classes["cycles" if on_clk else "frames"] += dynamic
            continue
        if kind == "register":
            if design.register_clock(name) in ("ungated", "ring clock", "inferred gate"):
                pin = design.clock_pins(name)[0][0]
                clock_w = activity.get(f"{name}.{pin}", 0.0) * edge_pj.get(master, 0.0) * 1e-12
                classes["cycles"] += clock_w
                classes["beats" if design.unit[name] == "u_in_skid" else "frames"] += dynamic - clock_w
            else:
                classes["frames"] += dynamic
            continue
        classes["beats" if name in beat_cells or design.unit[name] == "u_in_skid" else "frames"] += dynamic
    return {key: value * 1e3 for key, value in classes.items()}


def split(args):
    rows = read_instances(args.instances)
    run = os.path.dirname(os.path.dirname(os.path.abspath(args.instances)))
    report = read_report(args.report or os.path.join(run, "report.json"))
    activity = read_activity(args.activity or os.path.join(run, "activity", "activity.tcl"))
    estimates = read_estimates(args.limits or os.path.join("signoff", f"{args.cell}.limits.toml"))
    library = read_liberty(args.liberty or default_liberty())
    netlist = read_netlist(args.netlist, args.cell, library)
    design = Design(netlist, library)

    def table(kind):
        return collections.defaultdict(lambda: collections.defaultdict(kind))

    parts, counts, units, unit_parts = table(float), table(int), table(float), table(float)
    registers, register_counts = table(float), table(int)
    pins, pin_edges, clocked = {}, {}, []
    seen = set()
    dynamic_w = {}
    total_w = 0.0
    for name, master, internal, switching, leakage, total in rows:
        total_w += total
        dynamic_w[name] = (internal, switching)
        if name in seen:
            raise SplitError(f"{args.instances}: {name} is listed twice")
        seen.add(name)

        # fill, decap and taps are in the layout but not in the netlist
        if name not in netlist.instances:
            if not PHYSICAL.match(master):
                raise SplitError(f"{args.instances}: {name} ({master}) is not in {args.netlist}")
            parts["physical"]["fill, decap and taps"] += total
            counts["physical"]["fill, decap and taps"] += 1
            units["physical"]["other"] += total
            continue
        if netlist.instances[name][0] != master:
            raise SplitError(f"{name} is a {master} in the report and a {netlist.instances[name][0]} in the netlist")
        unit = design.unit[name]
        part, detail = design.part(name)

        if part == "memory":
            if master not in estimates:
                raise SplitError(f"no [power] macro_mw for {master}")
            clock_w = 0.0
            for pin, (power, edges) in memory_pins(name, master, internal, library, activity).items():
                pins[f"{name}.{pin}"] = power * 1e3
                pin_edges[f"{name}.{pin}"] = edges
                parts["memory clock pins"][f"{master} {pin}"] += power
                counts["memory clock pins"][f"{master} {pin}"] += 1
                unit_parts[unit][f"memory clock pins: {master} {pin}"] += power
                clock_w += power
            parts["memory data pins and leakage"][master] += total - clock_w
            counts["memory data pins and leakage"][master] += 1
            parts["memory estimate"][master] += estimates[master] * 1e-3
            counts["memory estimate"][master] += 1
            unit_parts[unit][f"memory data pins and leakage: {master}"] += total - clock_w
            unit_parts[unit][f"memory estimate: {master}"] += estimates[master] * 1e-3
            units[unit]["memory"] += total
            units[unit]["memory estimate"] += estimates[master] * 1e-3
            continue

        parts[part][detail] += total
        counts[part][detail] += 1
        unit_parts[unit if part != "spares" else "spares"][part if detail == part else f"{part}: {detail}"] += total
        if part == "registers":
            registers[unit][detail] += total
            register_counts[unit][detail] += 1
            units[unit]["registers"] += total
            pin = design.clock_pins(name)[0][0]
            if f"{name}.{pin}" not in activity:
                raise SplitError(f"no activity for the clock pin {name}.{pin}")
            outputs = [out for out, direction in library[master]["pins"].items()
                       if direction == "output" and out in netlist.instances[name][1]]
            still = all(activity.get(f"{name}.{out}", 1.0) == 0.0 for out in outputs)
            clocked.append((name, master, unit, detail, internal, activity[f"{name}.{pin}"], still))
        elif part == "combinational":
            units[unit]["combinational"] += total
        elif part == "spares":
            units["spares"]["other"] += total
        else:
            units[unit]["clock"] += total
    missing = [name for name in netlist.instances if name not in seen]
    if missing:
        raise SplitError(f"{len(missing)} instances of {args.netlist} are not in {args.instances}, "
                         f"such as {missing[0]}")

    edge_pj = edge_energy(clocked)
    register_clock = table(float)
    register_data = {}
    for name, master, unit, clock, internal, edges, still in clocked:
        clock_w = edges * edge_pj[master] * 1e-12 if edges > 0 else 0.0
        register_clock[unit][clock] += clock_w
        register_data[name] = max(0.0, internal - clock_w) + dynamic_w[name][1]
    operands, cones = operand_cones(design, dynamic_w, register_data)

    # the sign-off total counts each memory twice: the kit's model and the fixed estimate
    estimate_w = sum(parts["memory estimate"].values())
    split_mw = (total_w + estimate_w) * 1e3
    if abs(split_mw - report["power_mw"]) > TOLERANCE * report["power_mw"]:
        raise SplitError(f"the instances and the memory estimates add up to {split_mw:.3f} mW, "
                         f"the report's power_mw is {report['power_mw']:.3f} mW")
    macro_mw = sum(sum(parts[part].values()) for part in MEMORY_PARTS) * 1e3
    if abs(macro_mw - report["macro_power_mw"]) > TOLERANCE * report["macro_power_mw"]:
        raise SplitError(f"the memories add up to {macro_mw:.3f} mW, "
                         f"the report's macro_power_mw is {report['macro_power_mw']:.3f} mW")

    def milli(values):
        return {key: {inner: value * 1e3 for inner, value in inner_values.items()}
                for key, inner_values in values.items()}

    return {
        "cell": args.cell,
        "instances": args.instances,
        "netlist": args.netlist,
        "power_mw": report["power_mw"],
        "macro_power_mw": report["macro_power_mw"],
        "split_mw": split_mw,
        "logic_mw": split_mw - macro_mw,
        "workload_ns": report.get("workload_ns"),
        "parts": milli(parts),
        "counts": {key: dict(values) for key, values in counts.items()},
        "units": milli(units),
        "unit_parts": milli(unit_parts),
        "registers": milli(registers),
        "register_counts": {key: dict(values) for key, values in register_counts.items()},
        "register_clock_mw": milli(register_clock),
        "register_edge_pj": edge_pj,
        "memory_pins": pins,
        "memory_pin_edges_per_ns": pin_edges,
        "mixed_gates": design.mixed_gates,
        "shared_logic_cells": design.shared_logic,
        "operands": operands,
        "activity_mw": activity_classes(design, rows, activity, edge_pj, cones["chan_write_data"]["repeaters"]),
        "clock_cells_not_clkbuf": sorted(name for name in design.clock_cells if not name.startswith("clkbuf_")),
    }


# tables

def unit_key(unit):
    base = unit.split("[", 1)[0]
    order = UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER)
    index = re.search(r"\[(\d+)\]", unit)
    return (order, base, int(index.group(1)) if index else -1)


def fold(unit):
    return re.sub(r"\[\d+\]$", "[*]", unit)


def folded(table, on):
    if not on:
        return table
    result = collections.defaultdict(lambda: collections.defaultdict(float))
    for unit, values in table.items():
        for key, value in values.items():
            result[fold(unit)][key] += value
    return result


def render(title, header, rows, rst):
    lines = []
    if rst:
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        return "\n".join(lines) + "\n"
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines.append(title)
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                               for column, cell in enumerate(row)))
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}" if abs(value) >= 0.0005 else "0"


def part_rows(summary):
    rows = []
    for part in PART_ORDER:
        details = summary["parts"].get(part, {})
        for detail in sorted(details):
            rows.append((part, detail, summary["counts"][part][detail], details[detail]))
    return rows


def unit_columns():
    return ("memory", "memory estimate", "clock", "registers", "combinational", "other")


def split_tables(summary, rst, fold_units):
    power = summary["power_mw"]
    out = []
    rows = [[part if detail == part else f"{part}: {detail}", count, mw(value), f"{100 * value / power:.1f}"]
            for part, detail, count, value in part_rows(summary)]
    rows.append(["total", "", mw(summary["split_mw"]), "100.0"])
    rows.append(["logic (total less the memories)", "", mw(summary["logic_mw"]),
                 f"{100 * summary['logic_mw'] / power:.1f}"])
    out.append(render(f"{summary['cell']}: power by part (mW)", ["part", "cells", "mW", "%"], rows, rst))

    units = folded(summary["units"], fold_units)
    columns = unit_columns()
    rows = []
    for unit in sorted(units, key=unit_key):
        values = units[unit]
        rows.append([unit] + [mw(values.get(column, 0.0)) for column in columns] + [mw(sum(values.values()))])
    totals = [sum(units[unit].get(column, 0.0) for unit in units) for column in columns]
    rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(totals))])
    out.append(render(f"{summary['cell']}: power by unit (mW)", ["unit"] + list(columns) + ["total"], rows, rst))

    registers = folded(summary["registers"], fold_units)
    counts = folded(summary["register_counts"], fold_units)
    used = [clock for clock in CLOCKS if any(clock in values for values in registers.values())]
    rows = []
    for unit in sorted(registers, key=unit_key):
        rows.append([unit] + [f"{mw(registers[unit].get(clock, 0.0))} ({int(counts[unit].get(clock, 0))})"
                              if counts[unit].get(clock) else "" for clock in used]
                    + [mw(sum(registers[unit].values()))])
    totals = [sum(registers[unit].get(clock, 0.0) for unit in registers) for clock in used]
    numbers = [int(sum(counts[unit].get(clock, 0) for unit in counts)) for clock in used]
    rows.append(["total"] + [f"{mw(value)} ({number})" for value, number in zip(totals, numbers)]
                + [mw(sum(totals))])
    out.append(render(f"{summary['cell']}: registers by unit and clock, mW (registers)",
                      ["unit"] + used + ["total"], rows, rst))

    paces = summary.get("activity_mw", {})
    rows = [[label, mw(paces.get(key, 0.0))] for key, label in
            (("cycles", "every cycle (clock pins on clk and ring_clk, leakage, spares)"),
             ("frames", "the tile's frames"), ("beats", "the input spine's beats (input skid, channel write data)"))]
    rows.append(["logic", mw(sum(paces.values()))])
    out.append(render(f"{summary['cell']}: logic by what sets its activity (mW)", ["activity", "mW"], rows, rst))
    return "\n".join(out)


def compare_tables(before, after, rst, fold_units):
    out = []
    keys = []
    for summary in (before, after):
        for part, detail, _, _ in part_rows(summary):
            if (part, detail) not in keys:
                keys.append((part, detail))
    keys.sort(key=lambda key: (PART_ORDER.index(key[0]), key[1]))
    rows = []
    for part, detail in keys:
        old = before["parts"].get(part, {}).get(detail, 0.0)
        new = after["parts"].get(part, {}).get(detail, 0.0)
        rows.append([part if detail == part else f"{part}: {detail}", mw(old), mw(new), mw(new - old)])
    for label, key in (("total", "split_mw"), ("logic (total less the memories)", "logic_mw")):
        rows.append([label, mw(before[key]), mw(after[key]), mw(after[key] - before[key])])
    header = ["part", before["cell"], after["cell"], "change"]
    out.append(render("power by part, before and after (mW)", header, rows, rst))

    old_units = folded(before["units"], fold_units)
    new_units = folded(after["units"], fold_units)
    rows = []
    for unit in sorted(set(old_units) | set(new_units), key=unit_key):
        old = sum(old_units.get(unit, {}).values())
        new = sum(new_units.get(unit, {}).values())
        rows.append([unit, mw(old), mw(new), mw(new - old)])
    out.append(render("power by unit, before and after (mW)", ["unit"] + header[1:], rows, rst))

    old_registers = folded(before["registers"], fold_units)
    new_registers = folded(after["registers"], fold_units)
    rows = []
    for unit in sorted(set(old_registers) | set(new_registers), key=unit_key):
        old = sum(old_registers.get(unit, {}).values())
        new = sum(new_registers.get(unit, {}).values())
        rows.append([unit, mw(old), mw(new), mw(new - old)])
    out.append(render("registers by unit, before and after (mW)", ["unit"] + header[1:], rows, rst))

    old_parts = folded(before.get("unit_parts", {}), fold_units)
    new_parts = folded(after.get("unit_parts", {}), fold_units)
    rows = []
    for unit in sorted(set(old_parts) | set(new_parts), key=unit_key):
        for key in sorted(set(old_parts.get(unit, {})) | set(new_parts.get(unit, {}))):
            old = old_parts.get(unit, {}).get(key, 0.0)
            new = new_parts.get(unit, {}).get(key, 0.0)
            if abs(new - old) >= 0.0005:
                rows.append([unit, key, mw(old), mw(new), mw(new - old)])
    out.append(render("changes by unit and part, 0.5 uW and more (mW)", ["unit", "part"] + header[1:], rows, rst))
    return "\n".join(out)


def read_summary(path):
    need_file(path, "summary")
    with open(path) as handle:
        summary = json.load(handle)
    for key in ("cell", "parts", "counts", "units", "registers", "split_mw", "logic_mw"):
        if key not in summary:
            raise SplitError(f"{path}: no {key}; not a summary of this script")
    return summary


def main():
    parser = argparse.ArgumentParser(description="power of a tile by part and by unit, from sign-off's "
                                                 "per-instance report and the routed netlist")
    parser.add_argument("--instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", help="the routed netlist that the report was made on")
    parser.add_argument("--cell", help="the level's cell, the netlist's module")
    parser.add_argument("--report", help="sign-off's report.json (default: beside the power folder)")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl (default: beside the power folder)")
    parser.add_argument("--limits", help="the limits with [power] macro_mw (default: signoff/CELL.limits.toml)")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's TT files)")
    parser.add_argument("--json", help="write the summary here")
    parser.add_argument("--summary", help="print the tables of a summary written before")
    parser.add_argument("--before", help="a summary to compare, with --after")
    parser.add_argument("--after", help="the summary compared with --before")
    parser.add_argument("--rst", action="store_true", help="tables as list-tables")
    parser.add_argument("--fold", action="store_true", help="fold u_decoder[k], u_chan[k] and u_ext[k] into one row each")
    args = parser.parse_args()
    try:
        if args.before or args.after:
            if not (args.before and args.after):
                raise SplitError("--before and --after go together")
            print(compare_tables(read_summary(args.before), read_summary(args.after), args.rst, args.fold))
            return 0
        if args.summary:
            print(split_tables(read_summary(args.summary), args.rst, args.fold))
            return 0
        if not (args.instances and args.netlist and args.cell):
            raise SplitError("--instances, --netlist and --cell are needed")
        summary = split(args)
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(summary, handle, indent=1, sort_keys=True)
                handle.write("\n")
        print(split_tables(summary, args.rst, args.fold))
    except SplitError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
