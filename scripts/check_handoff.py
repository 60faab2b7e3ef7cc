#!/usr/bin/env python3
"""Hand-off views of one level against its routed layout and flat timing."""

import argparse
import bisect
import os
import re
import sys

# Limits between a view's arc and flat timing of the routed block, in ps,
# on the side where the view is optimistic, and a looser one where it is
# pessimistic. On the ref layouts the arcs that both take along the same
# path came within 3.3 ps, and the view was up to 13 ps pessimistic where
# its writer takes a long port path another way.
TOLERANCE = {
    'setup': 5.0,
    'hold': 5.0,
    'output': 5.0,
    'period': 5.0,
    'insertion': 5.0,
    'sdc': 5.0,
}
PESSIMISM = 20.0

CORNERS = ('ss', 'tt', 'ff')
FLAT_CORNERS = ('ss', 'ff')
MODES = ('func', 'shift')
# Sign-off times each corner in a session of its own, and its port budgets count from the register nearest the
# mean clock arrival at that corner, so each mode has a standalone SDC for every corner.
SDC_CORNERS = CORNERS
SDC_FIGURES = ('setup', 'hold', 'tns', 'input_setup', 'input_hold', 'output_setup', 'output_hold')


def sdc_name(level, mode, corner):
    return f'{level}.{mode}.{corner}.sdc'


class CheckError(Exception):
    pass


# Liberty

TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+|\\\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ''


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f'{path}:{line}: unparsed line: {text[position:].splitlines()[0][:60]}')
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ('space', 'newline', 'comment'):
            if kind == 'string':
                value = value[1:-1]
            tokens.append((kind, value, line))
        line += value.count('\n') if kind in ('space', 'newline', 'comment') else 0
        position = match.end()
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value or tokens[position][0] not in ('punct',):
            got = tokens[position] if position < len(tokens) else ('end', 'end of file', tokens[-1][2])
            raise CheckError(f'{path}:{got[2]}: unparsed line: expected "{value}", found "{got[1]}"')
        position += 1

    def statement(parent):
        nonlocal position
        kind, name, line = tokens[position]
        if kind not in ('word', 'string'):
            raise CheckError(f'{path}:{line}: unparsed line: "{name}" where a name belongs')
        position += 1
        punct = tokens[position][1] if position < len(tokens) else ''
        if punct == ':':
            position += 1
            values = []
            while position < len(tokens) and tokens[position][1] != ';':
                if tokens[position][0] == 'punct':
                    raise CheckError(f'{path}:{tokens[position][2]}: unparsed line: "{tokens[position][1]}" in {name}')
                values.append(tokens[position][1])
                position += 1
            expect(';')
            parent.attributes[name] = ' '.join(values)
            return
        if punct == '(':
            position += 1
            args = []
            while position < len(tokens) and tokens[position][1] != ')':
                if tokens[position][1] != ',':
                    if tokens[position][0] == 'punct':
                        raise CheckError(f'{path}:{tokens[position][2]}: unparsed line: "{tokens[position][1]}" in {name}')
                    args.append(tokens[position][1])
                position += 1
            expect(')')
            if position < len(tokens) and tokens[position][1] == '{':
                position += 1
                group = Group(name, args, line)
                while position < len(tokens) and tokens[position][1] != '}':
                    statement(group)
                expect('}')
                parent.groups.append(group)
                return
            expect(';')
            parent.complex.setdefault(name, []).append(args)
            return
        raise CheckError(f'{path}:{line}: unparsed line: "{name}" followed by "{punct}"')

    root = Group('file', [], 0)
    while position < len(tokens):
        statement(root)
    libraries = root.children('library')
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise CheckError(f'{path}: expected one library group and nothing else')
    return libraries[0]


def numbers(text, path, line):
    try:
        return [float(value) for value in text.replace(',', ' ').split()]
    except ValueError:
        raise CheckError(f'{path}:{line}: unparsed line: numbers expected in "{text[:40]}"')


class Table:
    def __init__(self, group, templates, path):
        self.path = path
        template = group.name()
        if template == 'scalar':
            self.variables = []
            self.indices = []
        else:
            if template not in templates:
                raise CheckError(f'{path}:{group.line}: table template {template} is not defined')
            self.variables, self.indices = templates[template]
            self.indices = list(self.indices)
        for number in (1, 2, 3):
            if f'index_{number}' in group.complex:
                self.indices[number - 1] = numbers(group.complex[f'index_{number}'][0][0], path, group.line)
        rows = group.complex.get('values')
        if not rows:
            raise CheckError(f'{path}:{group.line}: {group.kind} has no values')
        self.values = [numbers(row, path, group.line) for row in rows[0]]
        shape = [len(index) for index in self.indices]
        if len(shape) > 2:
            raise CheckError(f'{path}:{group.line}: tables of three variables are not read')
        expected = (shape + [1, 1])[:2] if shape else [1, 1]
        if len(shape) == 1:
            expected = [1, shape[0]]
        if len(self.values) != expected[0] or any(len(row) != expected[1] for row in self.values):
            raise CheckError(f'{path}:{group.line}: {group.kind} values do not fill its {shape} table')

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f'{self.path}: no value for table variable {variable}')
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], coordinates[0])
        column = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    # linear, and beyond the ends along the end segments, as the timer does
    slot = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[slot], index[slot + 1]
    y0, y1 = values[slot], values[slot + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def templates_of(library, path):
    templates = {}
    for group in library.children('lu_table_template'):
        variables = [group.attributes[f'variable_{number}'] for number in (1, 2, 3)
                     if f'variable_{number}' in group.attributes]
        indices = [numbers(group.complex[f'index_{number}'][0][0], path, group.line)
                   for number in range(1, len(variables) + 1)]
        templates[group.name()] = (variables, indices)
    return templates


ARC_TYPES = {
    'setup_rising': 'setup',
    'hold_rising': 'hold',
    'rising_edge': 'output',
    'max_clock_tree_path': 'insertion',
    'min_clock_tree_path': 'insertion',
    'minimum_period': 'period',
    'min_pulse_width': 'pulse',
}


def liberty_arcs(path, cell_name, loads):
    """{(kind, pin, clock, edge, delay): value} of every arc, read at zero slew and the port's load."""
    library = parse_liberty(path)
    templates = templates_of(library, path)
    cells = [cell for cell in library.children('cell') if cell.name() == cell_name]
    if len(cells) != 1:
        raise CheckError(f'{path}: expected one cell {cell_name}, found {len(cells)}')
    pins = {}
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins[group.name()] = group
        elif group.kind == 'bus':
            for member in group.children('pin'):
                pins[member.name()] = member
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.children('timing'):
            kind_name = timing.attributes.get('timing_type', '')
            if kind_name not in ARC_TYPES:
                raise CheckError(f'{path}:{timing.line}: timing type "{kind_name}" of {name} is not compared')
            kind = ARC_TYPES[kind_name]
            clock = timing.attributes.get('related_pin', name)
            tables = {table.kind: Table(table, templates, path) for table in timing.groups}
            point = {'input_net_transition': 0.0, 'related_pin_transition': 0.0,
                     'constrained_pin_transition': 0.0,
                     'total_output_net_capacitance': loads.get(name, 0.0)}
            if kind in ('setup', 'hold', 'period', 'pulse'):
                pairs = [('rise', 'rise_constraint'), ('fall', 'fall_constraint')]
            else:
                pairs = [('rise', 'cell_rise'), ('fall', 'cell_fall')]
            if not any(table_name in tables for edge, table_name in pairs):
                raise CheckError(f'{path}:{timing.line}: {kind_name} of {name} has no table')
            for edge, table_name in pairs:
                if table_name not in tables:
                    continue
                value = tables[table_name].at(point)
                if kind == 'output':
                    for delay, pick in (('max', max), ('min', min)):
                        key = (kind, name, clock, edge, delay)
                        arcs[key] = pick(arcs[key], value) if key in arcs else value
                elif kind == 'insertion':
                    delay = 'max' if kind_name.startswith('max') else 'min'
                    arcs[(kind, name, clock, edge, delay)] = value
                else:
                    arcs[(kind, name, clock, edge, '')] = value
    return pins, arcs


# flat figures

def read_flat(path):
    figures = {}
    facts = {'constant': {}, 'reclocked': {}, 'uncut': [], 'crossing': [], 'unclocked': [], 'untimed': [],
             'unclocked_output': [], 'loads': {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind in ('corner', 'mode', 'design'):
                    facts[kind] = words[1]
                elif kind == 'period':
                    figures[('period', words[1], words[1], 'rise', '')] = float(words[2])
                    figures[('period', words[1], words[1], 'fall', '')] = float(words[2])
                elif kind == 'constant':
                    facts['constant'][words[1]] = words[2]
                elif kind == 'reclocked':
                    facts['reclocked'][words[1]] = words[2]
                elif kind in ('uncut', 'untimed', 'unclocked'):
                    facts[kind].append(words[1])
                elif kind == 'crossing':
                    facts['crossing'].append(' '.join(words[1:]))
                elif kind == 'unclocked_output':
                    facts['unclocked_output'].append(' '.join(words[1:]))
                elif kind in ('setup', 'hold'):
                    port, clock, edge, value = words[1:5]
                    figures[(kind, port, clock, edge, '')] = float(value)
                elif kind == 'output':
                    port, clock, edge, delay, value, load = words[1:7]
                    figures[('output', port, clock, edge, delay)] = float(value)
                    facts['loads'][port] = float(load)
                elif kind == 'insertion':
                    clock, edge, delay, value = words[1:5]
                    figures[('insertion', clock, clock, edge, delay)] = float(value)
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f'{path}:{number}: unparsed line: {line.strip()}')
    for key in ('corner', 'mode', 'design'):
        if key not in facts:
            raise CheckError(f'{path}: no {key} line')
    return figures, facts


# LEF

def lef_statements(path):
    """(line number, words) of each statement; comments dropped."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split('#', 1)[0].strip()
            if text:
                yield number, text.split()


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.klass = ''
        self.pins = {}
        self.obstructions = {}
        self.rule_widths = {}


def number_list(words, path, line):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise CheckError(f'{path}:{line}: unparsed line: {" ".join(words)}')


def parse_abstract(path):
    """The abstract, read strictly: every statement must be one that an abstract holds."""
    macros = {}
    macro = pin = None
    block = ''
    layer = None
    rule_width = None
    for line, words in lef_statements(path):
        head = words[0]
        ends = words[-1] == ';'
        body = words[1:-1] if ends else words[1:]
        if head in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR') and ends and macro is None:
            continue
        if head == 'UNITS' and len(words) == 1 and macro is None:
            block = 'units'
            continue
        if block == 'units':
            if words[:2] == ['DATABASE', 'MICRONS'] and ends:
                continue
            if words == ['END', 'UNITS']:
                block = ''
                continue
        elif head == 'MACRO' and len(words) == 2 and macro is None:
            macro = Macro(words[1])
            continue
        elif macro is not None and pin is None and block == '':
            if head == 'FOREIGN' and ends:
                continue
            if head == 'CLASS' and ends:
                macro.klass = ' '.join(body)
                continue
            if head == 'SIZE' and ends and len(body) == 3 and body[1] == 'BY':
                macro.size = number_list([body[0], body[2]], path, line)
                continue
            if head in ('ORIGIN', 'SYMMETRY', 'SITE') and ends:
                continue
            if head == 'PIN' and len(words) == 2:
                pin = {'name': words[1], 'direction': '', 'use': 'SIGNAL', 'rects': {}}
                continue
            if words == ['OBS']:
                block = 'obs'
                layer = None
                continue
            if words == ['END', macro.name]:
                macros[macro.name] = macro
                macro = None
                continue
        elif pin is not None and block == '':
            if head == 'DIRECTION' and ends:
                pin['direction'] = ' '.join(body)
                continue
            if head in ('USE', 'SHAPE') and ends:
                pin[head.lower()] = ' '.join(body)
                continue
            if words == ['PORT']:
                block = 'port'
                layer = None
                continue
            if words == ['END', pin['name']]:
                macro.pins[pin['name']] = pin
                pin = None
                continue
        elif block in ('port', 'obs'):
            if head == 'LAYER' and ends and len(body) in (1, 3):
                layer = body[0]
                rule_width = None
                if len(body) == 3:
                    if body[1] != 'DESIGNRULEWIDTH':
                        raise CheckError(f'{path}:{line}: unparsed line: {" ".join(words)}')
                    rule_width = number_list(body[2:], path, line)[0]
                continue
            if head == 'RECT' and ends and layer is not None:
                values = body[2:] if body[:1] == ['MASK'] else body
                rect = tuple(number_list(values, path, line))
                if len(rect) != 4:
                    raise CheckError(f'{path}:{line}: unparsed line: {" ".join(words)}')
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if block == 'port':
                    pin['rects'].setdefault(layer, []).append(rect)
                else:
                    macro.obstructions.setdefault(layer, []).append(rect)
                    macro.rule_widths.setdefault(layer, []).append(rule_width)
                continue
            if words == ['END']:
                block = ''
                continue
        elif words == ['END', 'LIBRARY'] and macro is None:
            block = 'done'
            continue
        raise CheckError(f'{path}:{line}: unparsed line: {" ".join(words)}')
    if block != 'done':
        raise CheckError(f'{path}: ends without END LIBRARY')
    return macros


class Tech:
    """Layers, widths and vias of the kit, and the masters' layers and sizes, read leniently."""

    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.masters = {}

    def read(self, path):
        section = None
        name = None
        via_layer = None
        macro = None
        in_table = False
        in_string = False
        for line, words in lef_statements(path):
            head = words[0]
            # property strings run over several lines and hold statements of their own
            quoted = in_string or '"' in ' '.join(words)
            in_string = in_string != (' '.join(words).count('"') % 2 == 1)
            if quoted:
                continue
            if section is None:
                if head == 'LAYER' and len(words) == 2:
                    section, name = 'layer', words[1]
                    self.layers.setdefault(name, {'type': '', 'width': 0.0, 'spacing': [], 'direction': ''})
                elif head == 'VIA' and len(words) >= 2:
                    section, name = 'via', words[1]
                    self.vias[name] = {}
                elif head == 'MACRO' and len(words) == 2:
                    section, name = 'macro', words[1]
                    macro = self.masters[name] = {'size': (0.0, 0.0), 'layers': set()}
                elif head in ('VIARULE', 'SITE', 'PROPERTYDEFINITIONS', 'NONDEFAULTRULE', 'UNITS', 'SPACING'):
                    section, name = 'skip', words[1] if len(words) > 1 else head
                continue
            if words == ['END', name] or (section == 'skip' and head == 'END' and len(words) == 2
                                          and words[1] == name):
                section = None
                continue
            if section == 'layer':
                layer = self.layers[name]
                if head == 'TYPE' and len(words) >= 2:
                    layer['type'] = words[1]
                elif head == 'WIDTH' and len(words) == 3 and not in_table:
                    layer['width'] = float(words[1])
                elif head == 'DIRECTION' and len(words) >= 2:
                    layer['direction'] = words[1]
                elif head == 'SPACINGTABLE':
                    in_table = True
                if in_table and 'WIDTH' in words:
                    index = words.index('WIDTH')
                    values = [float(word) for word in words[index + 1:] if re.match(r'^[0-9.]+$', word)]
                    if len(values) >= 2:
                        layer['spacing'].append((values[0], values[-1]))
                if words[-1] == ';':
                    in_table = False
            elif section == 'via':
                if head == 'LAYER':
                    via_layer = words[1]
                elif head == 'RECT':
                    values = [float(word) for word in words[1:5]]
                    self.vias[name].setdefault(via_layer, []).append(tuple(values))
            elif section == 'macro':
                if head == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif head == 'LAYER' and len(words) >= 2:
                    macro['layers'].add(words[1])


# DEF

def pin_transform(rect, x, y, orient):
    """A DEF pin's port rectangle, relative to its placement point, in dbu."""
    x0, y0, x1, y1 = rect
    points = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == 'N':
            qx, qy = px, py
        elif orient == 'S':
            qx, qy = -px, -py
        elif orient == 'E':
            qx, qy = py, -px
        elif orient == 'W':
            qx, qy = -py, px
        elif orient == 'FN':
            qx, qy = -px, py
        elif orient == 'FS':
            qx, qy = px, -py
        elif orient == 'FE':
            qx, qy = py, px
        else:
            qx, qy = -py, -px
        points.append((qx + x, qy + y))
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Layout:
    """The routed DEF: die, pins, blockages, instances and the metal of layers that are asked for."""

    def __init__(self, path, tech, extra_masters, detail_layers):
        self.path = path
        self.tech = tech
        self.masters = dict(tech.masters)
        self.masters.update(extra_masters)
        self.detail_layers = set(detail_layers)
        self.dbu = 1000
        self.die = None
        self.pins = {}
        self.blockages = {}
        self.used = {}
        self.shapes = {layer: [] for layer in detail_layers}
        self.vias = {}
        self.rules = {}
        self.read()

    def use(self, layer, what):
        self.used.setdefault(layer, set()).add(what)

    def add(self, layer, rect, what, net=''):
        self.use(layer, what)
        if layer in self.detail_layers:
            self.shapes[layer].append((rect, what, net))

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        sections = re.split(r'^(?=(?:VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;)',
                            text, flags=re.M)
        header = sections[0]
        match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', header, re.M)
        if match:
            self.dbu = int(match.group(1))
        match = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', header, re.M)
        if not match:
            raise CheckError(f'{self.path}: no rectangular DIEAREA')
        self.die = tuple(int(value) for value in match.groups())
        for section in sections[1:]:
            kind = section.split(None, 1)[0]
            body = section.split(f'END {kind}', 1)[0]
            statements = body.split(';')[1:]
            getattr(self, 'read_' + kind.lower())(statements)

    def via_rects(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech.vias:
            return {layer: [tuple(round(value * self.dbu) for value in rect) for rect in rects]
                    for layer, rects in self.tech.vias[name].items()}
        raise CheckError(f'{self.path}: via {name} is defined nowhere')

    def read_vias(self, statements):
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] != '-':
                raise CheckError(f'{self.path}: via statement not understood: {statement.strip()[:60]}')
            name = words[1]
            rects = {}
            if '+ VIARULE' in statement:
                fields = dict(re.findall(r'\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ([^+]*)',
                                         statement))
                bottom, cut, top = fields['LAYERS'].split()
                cut_x, cut_y = (int(value) for value in fields['CUTSIZE'].split())
                space_x, space_y = (int(value) for value in fields['CUTSPACING'].split())
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields['ENCLOSURE'].split())
                rows, columns = (int(value) for value in fields.get('ROWCOL', '1 1').split())
                origin_x, origin_y = (int(value) for value in fields.get('ORIGIN', '0 0').split())
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                offsets = [int(value) for value in fields.get('OFFSET', '0 0 0 0').split()]
                for layer, enclose_x, enclose_y, shift_x, shift_y in (
                        (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                        (top, top_x, top_y, offsets[2], offsets[3])):
                    rects[layer] = [(origin_x + shift_x - width // 2 - enclose_x,
                                     origin_y + shift_y - height // 2 - enclose_y,
                                     origin_x + shift_x + width // 2 + enclose_x,
                                     origin_y + shift_y + height // 2 + enclose_y)]
                rects[cut] = [(-width // 2, -height // 2, width // 2, height // 2)]
            else:
                for layer, x0, y0, x1, y1 in re.findall(
                        r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
                    rects.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
            if not rects:
                raise CheckError(f'{self.path}: via {name} has no shapes')
            self.vias[name] = rects

    def read_nondefaultrules(self, statements):
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            name = words[1]
            self.rules[name] = {layer: int(width) for layer, width in
                                re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', statement)}

    def read_components(self, statements):
        self.instances = []
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            name, master = words[1], words[2]
            match = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
            if not match:
                continue
            if master not in self.masters:
                raise CheckError(f'{self.path}: master {master} of {name} is in no LEF given')
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            size = self.masters[master]['size']
            width, height = round(size[0] * self.dbu), round(size[1] * self.dbu)
            if orient in ('E', 'W', 'FE', 'FW'):
                box = (x, y, x + height, y + width)
            else:
                box = (x, y, x + width, y + height)
            for layer in self.masters[master]['layers']:
                self.add(layer, box, f'instance {name}')

    def read_pins(self, statements):
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            name = words[1]
            direction = re.search(r'\+ DIRECTION (\S+)', statement)
            use = re.search(r'\+ USE (\S+)', statement)
            pin = {'direction': direction.group(1) if direction else '', 'use': use.group(1) if use else 'SIGNAL',
                   'special': '+ SPECIAL' in statement, 'rects': {}}
            for port in re.split(r'\+ PORT', statement)[1:] or [statement]:
                place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
                if not place:
                    raise CheckError(f'{self.path}: pin {name} is not placed')
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, x0, y0, x1, y1 in re.findall(
                        r'\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                    rect = pin_transform((int(x0), int(y0), int(x1), int(y1)), x, y, orient)
                    pin['rects'].setdefault(layer, []).append(rect)
                    self.add(layer, rect, f'pin {name}', name)
            self.pins[name] = pin

    def read_blockages(self, statements):
        for statement in statements:
            words = statement.split()
            if not words or words[1] != 'LAYER':
                continue
            layer = words[2]
            for x0, y0, x1, y1 in re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
                self.blockages.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))

    def wire(self, layer, width, points, what, net, extend):
        (x0, y0), (x1, y1) = points
        half = width // 2
        grow = half if extend else 0
        if x0 == x1:
            rect = (x0 - half, min(y0, y1) - grow, x0 + half, max(y0, y1) + grow)
        elif y0 == y1:
            rect = (min(x0, x1) - grow, y0 - half, max(x0, x1) + grow, y0 + half)
        else:
            raise CheckError(f'{self.path}: diagonal wire on {layer} in {net}')
        self.add(layer, rect, what, net)

    def via_at(self, name, x, y, what, net):
        for layer, rects in self.via_rects(name).items():
            for x0, y0, x1, y1 in rects:
                self.add(layer, (x + x0, y + y0, x + x1, y + y1), what, net)

    def routing(self, statement, special):
        words = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        net = words[1]
        rule = None
        match = re.search(r'\+ NONDEFAULTRULE (\S+)', statement)
        if match:
            rule = self.rules.get(match.group(1), {})
        position = 0
        while position < len(words):
            if words[position] in ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NOSHIELD') and \
                    position > 0 and words[position - 1] == '+' or words[position] == 'NEW':
                position = self.segment(words, position + 1, net, rule, special)
            else:
                position += 1

    def segment(self, words, position, net, rule, special):
        layer = words[position]
        position += 1
        width = None
        if special:
            width = int(words[position])
            position += 1
        else:
            width = rule.get(layer) if rule else None
            if width is None:
                width = round(self.tech.layers.get(layer, {}).get('width', 0.0) * self.dbu)
        what = f'{"special " if special else ""}wire of {net}'
        last = None
        while position < len(words):
            word = words[position]
            if word in ('NEW', ';') or (word == '+' and words[position + 1] not in ('SHAPE', 'STYLE', 'MASK')):
                break
            if word == '+':
                position += 3
                continue
            if word in ('TAPER',):
                position += 1
                width = round(self.tech.layers.get(layer, {}).get('width', 0.0) * self.dbu)
                continue
            if word in ('TAPERRULE', 'STYLE', 'MASK'):
                position += 2
                continue
            if word == '(':
                close = words.index(')', position)
                values = words[position + 1:close]
                x = int(values[0]) if values[0] != '*' else last[0]
                y = int(values[1]) if values[1] != '*' else last[1]
                if last is not None:
                    self.wire(layer, width, (last, (x, y)), what, net, not special)
                elif layer in self.detail_layers or layer not in self.used:
                    self.use(layer, what)
                last = (x, y)
                position = close + 1
                continue
            if word == 'RECT':
                values = [int(value) for value in words[position + 2:position + 6]]
                self.add(layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                 last[1] + values[3]), what, net)
                position += 7
                continue
            if word == 'VIRTUAL':
                position += 5
                continue
            # a via at the last point
            self.via_at(word, last[0], last[1], what, net)
            position += 1
        return position

    def read_specialnets(self, statements):
        for statement in statements:
            if statement.split():
                self.routing(statement, True)

    def read_nets(self, statements):
        for statement in statements:
            if statement.split():
                self.routing(statement, False)


# checks

class Report:
    def __init__(self):
        self.differences = 0
        self.failed = False

    def line(self, text):
        print(text, flush=True)

    def diff(self, kind, text):
        self.differences += 1
        self.failed = True
        print(f'DIFF {kind} {text}', flush=True)

    def fail(self, text):
        self.failed = True
        print(f'FAIL {text}', flush=True)

    def note(self, text):
        print(f'note: {text}', flush=True)


def view_files(level):
    names = [f'{level}.gds', f'{level}.lef', f'{level}.v']
    names += [f'{level}_{corner}.lib' for corner in CORNERS]
    names += [f'{level}_{corner}.spef' for corner in CORNERS]
    names += [sdc_name(level, mode, corner) for mode in MODES for corner in SDC_CORNERS]
    return names


def same_file(first, second):
    if os.path.getsize(first) != os.path.getsize(second):
        return False
    with open(first, 'rb') as one, open(second, 'rb') as two:
        while True:
            block = one.read(1 << 20)
            if block != two.read(1 << 20):
                return False
            if not block:
                return True


def check_files(args, report, paths):
    missing = [name for name, path in paths.items() if not os.path.isfile(path)]
    for name in missing:
        report.fail(f'file {name}: missing')
    copies = {f'{args.level}.gds': '6_final.gds', f'{args.level}.v': '6_final.v'}
    copies.update({f'{args.level}_{corner}.spef': '6_final.spef' for corner in CORNERS})
    for name, source in copies.items():
        if name in missing:
            continue
        routed = os.path.join(args.layout, source)
        if not os.path.isfile(routed):
            report.fail(f'file {routed}: missing')
        elif not same_file(paths[name], routed):
            report.diff('file', f'{name} differs from the routed {source}')
    for name in (sdc_name(args.level, mode, corner) for mode in MODES for corner in SDC_CORNERS):
        if name in missing:
            continue
        with open(paths[name]) as handle:
            text = handle.read()
        for word in ('source ', 'at_mean_arrival', '-library ', '-reference_pin'):
            if word in text:
                report.diff('sdc', f'{name} still holds "{word.strip()}", so it does not stand alone')
        # a level's netlist is flat, so a second divider names a pin inside a macro
        inner = sorted({pin for pin in re.findall(r'get_pins \{([^}]*)\}', text) if pin.count('/') > 1})
        if inner:
            report.diff('sdc', f'{name} names {len(inner)} pins inside a macro, such as {inner[0]}')
    report.line(f'files: {len(paths) - len(missing)} of {len(paths)} views present; '
                f'GDS, netlist and SPEF equal to the routed layout\'s'
                + ('' if not missing else ' (where present)'))
    return not missing


def compare_timing(report, corner, arcs, figures):
    """Every arc against its flat figure; every flat figure against an arc."""
    worst = {}
    compared = 0
    for key in sorted(set(arcs) | set(figures)):
        kind, pin, clock, edge, delay = key
        if kind == 'pulse':
            continue
        label = f'{pin} {edge}' + (f' {delay}' if delay else '') + (f' to {clock}' if clock != pin else '')
        if key not in figures:
            report.diff(kind, f'{corner} {label}: the view has an arc that flat timing does not find')
            continue
        if key not in arcs:
            report.diff(kind, f'{corner} {label}: flat timing finds {figures[key]:.1f} ps, the view has no arc')
            continue
        compared += 1
        model, flat = arcs[key], figures[key]
        difference = model - flat
        # positive: the view is safe (later data, larger margins, earlier hold data)
        safe = -difference if (kind == 'output' and delay == 'min') else difference
        limit = TOLERANCE[kind]
        if kind == 'insertion':
            beyond = abs(difference) > limit
        else:
            beyond = safe < -limit or safe > PESSIMISM
        if beyond:
            side = 'optimistic' if safe < 0 else 'pessimistic'
            if kind == 'insertion':
                side = 'off'
            report.diff(kind, f'{corner} {label}: view {model:.1f} ps, flat {flat:.1f} ps, '
                              f'{difference:+.1f} ps ({side})')
        slot = worst.setdefault(kind, [0.0, 0.0])
        slot[0] = min(slot[0], safe)
        slot[1] = max(slot[1], safe)
    summary = ', '.join(f'{kind} {low:+.1f} to {high:+.1f}' for kind, (low, high) in sorted(worst.items()))
    report.line(f'liberty {corner}: {compared} arcs compared with flat timing; '
                f'view minus flat, safe side positive, in ps: {summary}')


def check_liberty(args, report, paths, layout):
    pin_names = {name for name, pin in layout.pins.items() if pin['use'] not in ('POWER', 'GROUND')}
    flats = {}
    for item in args.flat:
        corner, path = item.split('=', 1)
        flats[corner] = read_flat(path)
    for corner in FLAT_CORNERS:
        if corner not in flats:
            report.fail(f'liberty {corner}: no flat figures given')
    views = {}
    for corner in CORNERS:
        path = paths[f'{args.level}_{corner}.lib']
        if not os.path.isfile(path):
            continue
        # the same constraints, so the same loads, at every corner
        loads = next(iter(flats.values()))[1]['loads'] if flats else {}
        try:
            pins, arcs = liberty_arcs(path, args.level, loads)
        except CheckError as error:
            report.fail(f'liberty {corner}: {error}')
            continue
        views[corner] = arcs
        extra = sorted(set(pins) - pin_names)
        absent = sorted(pin_names - set(pins))
        for name in extra:
            report.diff('port', f'{corner} {name}: in the view, not a pin of the layout')
        for name in absent:
            report.diff('port', f'{corner} {name}: a pin of the layout, not in the view')
        constants = next(iter(flats.values()))[1]['constant'] if flats else {}
        bare = [name for name, pin in pins.items() if not pin.children('timing') and name not in constants]
        for name in sorted(bare):
            report.diff('port', f'{corner} {name}: no arc in the view')
        held = sorted(name for name in constants if name in pins and not pins[name].children('timing'))
        if held:
            report.note(f'{corner}: {" ".join(held)} held constant by the mode\'s case analysis, with no arc, '
                        f'as expected')
        if corner in flats:
            figures, facts = flats[corner]
            if facts['design'] != args.level:
                report.fail(f'flat figures of {corner} are of {facts["design"]}, not {args.level}')
            for name in facts['untimed'] + facts['unclocked']:
                report.diff('port', f'{corner} {name}: flat timing finds no clocked path')
            if facts['reclocked']:
                report.note(f'{corner}: ' + ', '.join(f'{name} timed against {clock}' for name, clock in
                                                      sorted(facts['reclocked'].items()))
                            + ', which the constraints bound by set_max_delay alone')
            if facts['uncut']:
                report.note(f'{corner}: the view times {" ".join(sorted(facts["uncut"]))}, which the func '
                            f'constraints cut by a false path')
            for crossing in facts['crossing']:
                report.note(f'{corner}: crossing left out of the comparison: {crossing}')
            for path in facts['unclocked_output']:
                report.note(f'{corner}: output path from no clock left out of the comparison: {path}')
            compare_timing(report, corner, arcs, figures)
    # the typical view between the fast and the slow one
    if all(corner in views for corner in CORNERS):
        outside = 0
        compared = 0
        for key, value in views['tt'].items():
            if key[0] == 'pulse' or key not in views['ss'] or key not in views['ff']:
                if key[0] != 'pulse':
                    report.diff('corner', f'tt {key[1]} {key[0]} {key[3]}: no such arc at ss and ff')
                continue
            compared += 1
            low, high = sorted((views['ss'][key], views['ff'][key]))
            if value < low - TOLERANCE[key[0]] or value > high + TOLERANCE[key[0]]:
                outside += 1
                label = ' '.join(part for part in (key[1], key[0], key[3], key[4]) if part)
                span = f'{value:.1f} ps outside ff {views["ff"][key]:.1f} to ss {views["ss"][key]:.1f} ps'
                # An arc that sums a port's path and a block's own arc need not
                # scale between the corners. Where flat timing at tt was given,
                # it judges the arc, above.
                if 'tt' in flats and key in flats['tt'][0]:
                    report.note(f'tt {label}: {span}, and flat timing at tt finds {flats["tt"][0][key]:.1f} ps')
                else:
                    report.diff('corner', f'tt {label}: {span}')
        report.line(f'liberty tt: {compared} arcs, {outside} outside the span from ff to ss')


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def overlap(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def check_abstract(args, report, path, layout, tech):
    try:
        macros = parse_abstract(path)
    except CheckError as error:
        report.fail(f'lef: {error}')
        return
    if list(macros) != [args.level]:
        report.fail(f'lef: expected one macro {args.level}, found {" ".join(macros) or "none"}')
        return
    macro = macros[args.level]
    dbu = layout.dbu
    die = layout.die
    scale = lambda rect: tuple(round(value * dbu) for value in rect)
    size = [round(value * dbu) for value in macro.size or (0, 0)]
    if size != [die[2] - die[0], die[3] - die[1]]:
        report.diff('size', f'the abstract is {macro.size}, the die {(die[2] - die[0]) / dbu} by {(die[3] - die[1]) / dbu}')
    if macro.klass != 'BLOCK':
        report.diff('class', f'the abstract is of class {macro.klass}, not BLOCK')

    # pins: names, directions, layers and shapes, and the edge each one is on
    edges = {}
    for name in sorted(set(macro.pins) | set(layout.pins)):
        if name not in layout.pins:
            report.diff('pin', f'{name}: in the abstract, not in the layout')
            continue
        if name not in macro.pins:
            report.diff('pin', f'{name}: in the layout, not in the abstract')
            continue
        lef_pin, def_pin = macro.pins[name], layout.pins[name]
        if lef_pin['direction'] != def_pin['direction']:
            report.diff('pin', f'{name}: direction {lef_pin["direction"]} in the abstract, '
                               f'{def_pin["direction"]} in the layout')
        if lef_pin['use'] != def_pin['use']:
            report.diff('pin', f'{name}: use {lef_pin["use"]} in the abstract, {def_pin["use"]} in the layout')
        lef_rects = {layer: sorted(scale(rect) for rect in rects) for layer, rects in lef_pin['rects'].items()}
        def_rects = {layer: sorted(rects) for layer, rects in def_pin['rects'].items()}
        if lef_rects != def_rects:
            for layer in sorted(set(lef_rects) | set(def_rects)):
                here, there = lef_rects.get(layer, []), def_rects.get(layer, [])
                if here != there:
                    shown = lambda rects: ' '.join('(' + ' '.join(f'{value / dbu:g}' for value in rect) + ')'
                                                   for rect in rects[:2]) + (' ...' if len(rects) > 2 else '')
                    report.diff('pin', f'{name} on {layer}: abstract {shown(here) or "none"}, '
                                       f'layout {shown(there) or "none"}')
        if def_pin['use'] in ('POWER', 'GROUND'):
            continue
        for layer, rects in def_rects.items():
            for rect in rects:
                sides = [side for side, hit in (('west', rect[0] <= die[0]), ('south', rect[1] <= die[1]),
                                                ('east', rect[2] >= die[2]), ('north', rect[3] >= die[3])) if hit]
                if not sides:
                    report.diff('pin', f'{name} on {layer}: not on an edge of the die')
                for side in sides:
                    edges.setdefault((side, layer), 0)
                    edges[(side, layer)] += 1
    signal = sum(1 for pin in macro.pins.values() if pin['use'] not in ('POWER', 'GROUND'))
    report.line(f'lef pins: {signal} signal pins, ' + ', '.join(f'{count} on the {side} edge on {layer}' for
                                                               (side, layer), count in sorted(edges.items())))

    # supply pins against the straps of their nets
    for name, pin in sorted(macro.pins.items()):
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        for layer, rects in sorted(pin['rects'].items()):
            straps = [rect for rect, what, net in layout.shapes.get(layer, []) if net == name
                      and what.startswith('special')]
            if layer not in layout.detail_layers:
                continue
            straps = set(straps)
            unmatched = [rect for rect in rects if scale(rect) not in straps]
            if unmatched:
                report.diff('pin', f'{name} on {layer}: {len(unmatched)} of {len(rects)} shapes are no strap')
            report.line(f'lef supply {name}: {len(rects)} shapes on {layer}, '
                        f'{len(rects) - len(unmatched)} of them straps of the net in the layout')

    # obstructions: every layer in use blocked, and on the layers blocked in part, every shape covered
    die_box = die
    solid = {layer for layer, rects in macro.obstructions.items()
             if any(inside(die_box, scale(rect)) for rect in rects)}
    partial = set(macro.obstructions) - solid
    for layer in sorted(layout.used):
        if layer in macro.obstructions:
            continue
        if tech.layers.get(layer, {}).get('type') == 'CUT':
            continue
        sources = sorted(layout.used[layer])
        only_pins = all(source.startswith('pin ') for source in sources)
        if not only_pins:
            report.diff('obstruction', f'{layer} holds {sources[0]} and more, and the abstract does not block it')
    for layer in sorted(set(macro.obstructions) - set(layout.used)):
        report.note(f'the abstract blocks {layer}, which the layout does not use')
    for layer in sorted(partial):
        if layer not in layout.detail_layers:
            report.fail(f'lef: {layer} is blocked in part, and its shapes were not read')
            continue
        boxes = sorted((scale(rect), width) for rect, width in zip(macro.obstructions[layer],
                                                                     macro.rule_widths[layer]))
        lows = [box[0][0] for box in boxes]
        pin_rects = [scale(rect) for pin in macro.pins.values() for rect in pin['rects'].get(layer, [])]
        uncovered = []
        widest = [0] * len(boxes)
        for rect, what, net in layout.shapes[layer]:
            index = bisect.bisect_right(lows, rect[0]) - 1
            home = None
            for candidate in (index, index - 1):
                if 0 <= candidate < len(boxes) and inside(rect, boxes[candidate][0]):
                    home = candidate
                    break
            if home is None:
                if not any(inside(rect, pin) for pin in pin_rects):
                    uncovered.append((rect, what))
                continue
            widest[home] = max(widest[home], min(rect[2] - rect[0], rect[3] - rect[1]))
        for rect, what in uncovered[:10]:
            report.diff('obstruction', f'{layer}: {what} at ({" ".join(f"{value / dbu:g}" for value in rect)}) '
                                       f'lies outside the abstract\'s obstructions')
        if len(uncovered) > 10:
            report.diff('obstruction', f'{layer}: {len(uncovered) - 10} more shapes outside the obstructions')
        understated = [(box, width, widest[index]) for index, (box, width) in enumerate(boxes)
                       if width is not None and widest[index] > round(width * dbu)]
        for box, width, metal in understated[:5]:
            report.diff('obstruction', f'{layer}: strip at x {box[0] / dbu:g} holds metal {metal / dbu:g} um wide '
                                       f'under a design rule width of {width:g} um')

        # the reserved tracks: free in the layout and open in the abstract
        reserved = layout.blockages.get(layer, [])
        blocked = [track for track in reserved if any(overlap(track, box) for box, width in boxes)]
        for track in blocked[:5]:
            report.diff('obstruction', f'{layer}: reserved track at x {(track[0] + track[2]) / 2 / dbu:g} is '
                                       f'blocked in the abstract')
        taken = [track for track in reserved if any(overlap(track, rect) for rect, what, net in layout.shapes[layer])]
        for track in taken[:5]:
            report.diff('track', f'{layer}: reserved track at x {(track[0] + track[2]) / 2 / dbu:g} holds metal')
        report.line(f'lef {layer}: {len(boxes)} strips, {len(reserved) - len(blocked)} of {len(reserved)} reserved '
                    f'tracks open, {len(uncovered)} of the layout\'s {len(layout.shapes[layer])} shapes outside '
                    f'the strips and pins')

        # how near the wide metal stands to the open tracks
        least = round(tech.layers[layer]['width'] * dbu)
        table = sorted(tech.layers[layer]['spacing'])

        def spacing_beside(width):
            rows = [spacing for threshold, spacing in table if round(threshold * dbu) <= width]
            return round(rows[-1] * dbu) if rows else 0

        wide = sorted((rect[0], rect[2], spacing_beside(min(rect[2] - rect[0], rect[3] - rect[1])))
                      for rect, what, net in layout.shapes[layer]
                      if min(rect[2] - rect[0], rect[3] - rect[1]) > least)
        if wide and table:
            starts = [low for low, high, spacing in wide]
            close = {}
            for track in reserved:
                index = bisect.bisect_left(starts, track[0])
                for neighbour in (index - 1, index):
                    if not 0 <= neighbour < len(wide):
                        continue
                    low, high, spacing = wide[neighbour]
                    gap = low - track[2] if low >= track[2] else track[0] - high
                    if 0 <= gap < spacing:
                        close[(track[0], track[2])] = (gap, spacing)
            if close:
                gaps = sorted(set(close.values()))
                report.note(f'{layer}: {len(close)} of {len(reserved)} open tracks lie '
                            + ', '.join(f'{gap / dbu:g} um' for gap, spacing in gaps)
                            + f' from metal wider than {least / dbu:g} um, closer than the '
                            + ', '.join(f'{spacing / dbu:g} um' for gap, spacing in gaps)
                            + ' that the layer\'s spacing table asks beside it; a wire there breaks that rule')
    report.line(f'lef obstructions: {len(solid)} layers blocked over the die ({" ".join(sorted(solid))}), '
                f'{len(partial)} in strips ({" ".join(sorted(partial)) or "none"})')


def check_slacks(args, report):
    figures = {}
    for path in args.slacks:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5 + 2 * len(SDC_FIGURES) or words[0] != 'sdc' \
                        or tuple(words[5::2]) != SDC_FIGURES or words[2] not in SDC_CORNERS \
                        or words[3] not in ('project', 'standalone'):
                    raise CheckError(f'{path}:{number}: unparsed line: {line.strip()}')
                values = {}
                for name, value in zip(words[5::2], words[6::2]):
                    try:
                        values[name] = None if value == 'none' else float(value)
                    except ValueError:
                        raise CheckError(f'{path}:{number}: unparsed line: {line.strip()}')
                key = (words[1], words[2])
                if words[3] in figures.get(key, {}):
                    raise CheckError(f'{path}:{number}: a second {words[3]} run of {words[1]} at {words[2]}')
                figures.setdefault(key, {})[words[3]] = (values, words[4])
    shown = lambda value: 'none' if value is None else f'{value:.1f}'
    for mode in MODES:
        for corner in SDC_CORNERS:
            runs = figures.get((mode, corner), {})
            if sorted(runs) != ['project', 'standalone']:
                report.fail(f'sdc {mode} at {corner}: expected a run with the project\'s constraints and one with '
                            f'the standalone SDC')
                continue
            (project, _), (standalone, path) = runs['project'], runs['standalone']
            name = os.path.basename(path)
            if name != sdc_name(args.level, mode, corner):
                report.note(f'sdc {mode} at {corner}: the standalone run timed {path}, not '
                            f'{sdc_name(args.level, mode, corner)}')
            for check in SDC_FIGURES:
                if check == 'tns':
                    continue
                here, there = standalone[check], project[check]
                if (here is None) != (there is None) or (here is not None and abs(here - there) > TOLERANCE['sdc']):
                    label = check.replace('_', ' ')
                    report.diff('sdc', f'{mode} at {corner}: worst {label} slack {shown(here)} ps with the '
                                       f'standalone SDC {name}, {shown(there)} ps with the project\'s')
            report.line(f'sdc {mode} at {corner}: worst setup {shown(project["setup"])} and hold '
                        f'{shown(project["hold"])} ps with the project\'s constraints, {shown(standalone["setup"])} '
                        f'and {shown(standalone["hold"])} with the standalone SDC {name}; at the ports, setup '
                        + ' '.join(f'{shown(standalone[check])}/{shown(project[check])}'
                                   for check in ('input_setup', 'output_setup'))
                        + ', hold '
                        + ' '.join(f'{shown(standalone[check])}/{shown(project[check])}'
                                   for check in ('input_hold', 'output_hold'))
                        + ' (standalone/project, inputs then outputs)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--views', required=True, help='folder of the hand-off views')
    parser.add_argument('--layout', required=True, help='folder of the routed layout')
    parser.add_argument('--lefs', nargs='+', required=True, help='the kit\'s LEFs and the LEFs of blocks inside')
    parser.add_argument('--flat', nargs='+', default=[], help='CORNER=FILE of flat figures')
    parser.add_argument('--slacks', nargs='*', default=[])
    parser.add_argument('--replace', nargs='*', default=[], help='files that stand in for views of the same name')
    args = parser.parse_args()

    report = Report()
    report.line(f'handoff check of {args.level}: views in {args.views}, layout in {args.layout}')
    report.line('tolerance: a view may be optimistic by at most '
                + ', '.join(f'{TOLERANCE[kind]:g} ps in {kind}' for kind in ('setup', 'hold', 'output', 'period'))
                + f' and pessimistic by at most {PESSIMISM:g} ps; insertion within {TOLERANCE["insertion"]:g} ps '
                f'either way; worst slacks of the standalone and the project SDC within {TOLERANCE["sdc"]:g} ps; '
                f'pins and obstructions exact')
    paths = {name: os.path.join(args.views, name) for name in view_files(args.level)}
    for path in args.replace:
        name = os.path.basename(path)
        if name not in paths:
            report.fail(f'{path} stands in for no view of {args.level}')
        paths[name] = path
        report.note(f'{name} taken from {path}')
    try:
        check_files(args, report, paths)
        tech = Tech()
        for path in args.lefs:
            if not os.path.isfile(path):
                raise CheckError(f'{path}: missing')
            tech.read(path)
        abstract = paths[f'{args.level}.lef']
        detail = set()
        if os.path.isfile(abstract):
            try:
                macro = parse_abstract(abstract).get(args.level)
                if macro is not None:
                    for layer, rects in macro.obstructions.items():
                        width, height = macro.size
                        if not any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                                   for rect in rects):
                            detail.add(layer)
                    detail.update(layer for pin in macro.pins.values() if pin['use'] in ('POWER', 'GROUND')
                                  for layer in pin['rects'])
            except CheckError:
                pass
        layout_def = os.path.join(args.layout, '6_final.def')
        if not os.path.isfile(layout_def):
            raise CheckError(f'{layout_def}: missing')
        layout = Layout(layout_def, tech, {}, detail)
        if os.path.isfile(abstract):
            check_abstract(args, report, abstract, layout, tech)
        check_liberty(args, report, paths, layout)
        check_slacks(args, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        report.fail(f'{type(error).__name__}: {error}')
    verdict = 'FAIL' if report.failed else 'PASS'
    report.line(f'handoff check of {args.level}: {verdict}, {report.differences} differences beyond tolerance')
    return 1 if report.failed else 0


if __name__ == '__main__':
    sys.exit(main())
