import os
import re

# Every reader raises this on a statement it does not know, so that no
# check can pass on a file it has read only in part.
class ParseError(Exception):
    pass


def statements(path):
    """DEF statements as lists of words, split at each semicolon"""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    tokens = []
    for token in text.split():
        tokens.append(token)
        if token == ";":
            yield tokens[:-1]
            tokens = []
    if tokens:
        yield tokens


# LEF

LEF_SKIPPED = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE", "BEGINEXT")


def lef_tokens(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', '""', text)
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def read_lef(paths):
    """sites, layers, vias and macros of the given LEF files"""
    lef = {"sites": {}, "layers": {}, "vias": {}, "macros": {}}
    for path in paths:
        _read_lef_file(path, lef)
    return lef


def _read_lef_file(path, lef):
    tokens = lef_tokens(path)
    index = 0
    stack = []

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        word = tokens[index]
        context = stack[-1][0] if stack else None
        if word == "END":
            if context in ("PORT", "OBS"):
                stack.pop()
                index += 1
                continue
            closing = tokens[index + 1] if index + 1 < len(tokens) else ""
            if closing == "LIBRARY" and not stack:
                break
            if not stack or stack[-1][1] != closing:
                raise ParseError(f"{path}: END {closing} does not close {stack[-1] if stack else 'anything'}")
            stack.pop()
            index += 2
            continue
        if context is None:
            if word in LEF_SKIPPED:
                closing = tokens[index + 1] if word == "NONDEFAULTRULE" else word
                index = tokens.index("END", index)
                while tokens[index + 1] != closing:
                    index = tokens.index("END", index + 1)
                index += 2
                continue
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO"):
                name = tokens[index + 1]
                index += 2
                while tokens[index] in ("DEFAULT", "Default", "GENERATE"):
                    index += 1
                stack.append((word, name))
                if word == "LAYER":
                    lef["layers"][name] = {"name": name}
                elif word == "VIA":
                    lef["vias"][name] = set()
                elif word == "SITE":
                    lef["sites"][name] = {}
                elif word == "MACRO":
                    lef["macros"][name] = {"name": name, "class": "", "pins": {}}
                continue
            words = statement()
            if words and words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID",
                                          "CLEARANCEMEASURE", "USEMINSPACING", "NAMESCASESENSITIVE",
                                          "NOWIREEXTENSIONATPIN", "FIXEDMASK", "MAXVIASTACK", "PROPERTY"):
                raise ParseError(f"{path}: unknown LEF statement {' '.join(words[:4])}")
            continue
        kind, name = stack[-1]
        if kind == "MACRO" and word == "PIN":
            stack.append(("PIN", tokens[index + 1]))
            lef["macros"][name]["pins"][tokens[index + 1]] = {"direction": "", "use": "SIGNAL"}
            index += 2
            continue
        if word in ("PORT", "OBS") and kind in ("PIN", "MACRO"):
            stack.append((word, ""))
            index += 1
            continue
        words = statement()
        if not words:
            continue
        if kind == "SITE" and words[0] == "SIZE":
            lef["sites"][name]["size"] = (float(words[1]), float(words[3]))
        elif kind == "LAYER":
            if words[0] in ("TYPE", "DIRECTION"):
                lef["layers"][name][words[0].lower()] = words[1]
            elif words[0] in ("PITCH", "OFFSET", "WIDTH"):
                lef["layers"][name][words[0].lower()] = float(words[1])
        elif kind == "VIA" and words[0] == "LAYER":
            lef["vias"][name].add(words[1])
        elif kind == "MACRO":
            macro = lef["macros"][name]
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
        elif kind == "PIN" and words[0] in ("DIRECTION", "USE"):
            macro = lef["macros"][stack[-2][1]]
            macro["pins"][name][words[0].lower()] = words[1]
    if stack:
        raise ParseError(f"{path}: {stack[-1][0]} {stack[-1][1]} is never closed")


def signal_pins(macro):
    return [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]


def is_spacer(macro):
    return macro["class"].startswith("CORE SPACER")


def is_standard_cell(macro):
    return macro["class"].startswith("CORE")


# DEF

DEF_HEADERS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
               "NAMESCASESENSITIVE"}
DEF_SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                        "SCANCHAINS", "STYLES", "PINPROPERTIES", "BLOCKAGES", "FILLS", "SPECIALNETS"}


def read_def(path, want_routes=False):
    """die, rows, tracks, components, pins and nets of a DEF"""
    design = {"path": path, "units": None, "die": None, "rows": [], "tracks": [],
              "components": {}, "nets": {}, "vias": {}, "declared": {}}
    section = None
    for words in statements(path):
        if section is not None:
            if words[:2] == ["END", section]:
                if section in ("COMPONENTS", "NETS") and \
                        len(design[section.lower()]) != design["declared"][section]:
                    raise ParseError(f"{path}: {section} declares {design['declared'][section]} "
                                     f"items and holds {len(design[section.lower()])}")
                section = None
                words = words[2:]
                if not words:
                    continue
            else:
                _def_item(path, design, section, words, want_routes)
                continue
        head = words[0]
        if head in DEF_HEADERS:
            continue
        if head == "UNITS":
            design["units"] = int(words[3])
        elif head == "DIEAREA":
            points = _points(words[1:])
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            design["rows"].append({"name": words[1], "site": words[2], "x": int(words[3]),
                                   "y": int(words[4]), "orient": words[5],
                                   "nx": int(words[7]), "ny": int(words[9]),
                                   "step_x": int(words[11]) if len(words) > 11 else 0})
        elif head == "TRACKS":
            layers = words[words.index("LAYER") + 1:]
            design["tracks"].append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                                     "step": int(words[6]), "layers": layers})
        elif head == "GCELLGRID":
            continue
        elif head in ("COMPONENTS", "NETS", "PINS") or head in DEF_SKIPPED_SECTIONS:
            section = head
            design["declared"][head] = int(words[1]) if len(words) > 1 else 0
        elif words == ["END", "DESIGN"]:
            break
        else:
            raise ParseError(f"{path}: unknown DEF statement {' '.join(words[:4])}")
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return design


def _points(words):
    numbers = [word for word in words if word not in ("(", ")")]
    return [(int(numbers[i]), int(numbers[i + 1])) for i in range(0, len(numbers), 2)]


def _def_item(path, design, section, words, want_routes):
    if section in DEF_SKIPPED_SECTIONS or section == "PINS":
        return
    if words[0] != "-":
        raise ParseError(f"{path}: {section}: unexpected {' '.join(words[:6])}")
    name = words[1]
    if section == "COMPONENTS":
        component = {"name": name, "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                 orient=words[index + 5])
            elif word == "UNPLACED":
                component["status"] = word
        design["components"][name] = component
    elif section == "NETS":
        design["nets"][name] = _net(path, name, words[2:], want_routes)


ROUTE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def _net(path, name, words, want_routes):
    net = {"name": name, "pins": [], "use": "SIGNAL", "wires": [], "vias": []}
    index = 0
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        net["pins"].append(tuple(words[index + 1:close]))
        index = close + 1
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ParseError(f"{path}: net {name}: unexpected {word}")
        key = words[index + 1]
        index += 2
        if key == "USE":
            net["use"] = words[index]
            index += 1
        elif key in ROUTE_STATUS:
            index = _route(path, net, words, index, want_routes)
        else:
            while index < len(words) and words[index] != "+":
                index += 1
    return net


def _route(path, net, words, index, want_routes):
    layer = None
    last = None
    while index < len(words) and words[index] != "+":
        word = words[index]
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif layer is None:
            layer = word
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and want_routes:
                net["wires"].append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            close = words.index(")", index)
            index = close + 1
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", word):
            if last is None:
                raise ParseError(f"{path}: net {net['name']}: via {word} with no point")
            if want_routes:
                net["vias"].append((word, last[0], last[1]))
            last = None
            index += 1
        else:
            raise ParseError(f"{path}: net {net['name']}: unexpected {word} in routing")
    return index


# Verilog netlists, as synthesis and the flow write them

NETLIST_KEYWORDS = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_netlist(path):
    """instances of each module, as (name, master) pairs"""
    if not os.path.isfile(path):
        raise ParseError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        if not body.strip():
            continue
        found = re.search(r"\bmodule\s+(\\\S+|\w+)", body)
        if not found:
            raise ParseError(f"{path}: text outside a module: {body.strip()[:60]}")
        instances = []
        for statement in body[found.end():].split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in NETLIST_KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ParseError(f"{path}: unknown statement in {found.group(1)}: {statement[:80]}")
            instances.append((match.group(2), match.group(1)))
        modules[found.group(1)] = instances
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules
