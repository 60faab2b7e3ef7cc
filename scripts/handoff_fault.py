#!/usr/bin/env python3
"""Bad copies of a hand-off view for handoff-check-fail."""

import re
import sys

ARC_SHIFT_PS = 50.0
PIN_SHIFT_UM = 1.0
BUDGET_SHIFT_PS = 50.0


def faster_arc(text):
    """The first setup constraint of the view, 50 ps smaller in its rising table."""
    start = text.index('timing_type : setup_rising;')
    table = text.index('rise_constraint(', start)
    values = text.index('values(', table)
    end = text.index(');', values)

    def shift(match):
        return f'{float(match.group(0)) - ARC_SHIFT_PS:g}'

    pin = re.findall(r'pin\("([^"]+)"\)', text[:start])[-1]
    clock = re.search(r'related_pin : "([^"]+)"', text[text.rindex('timing()', 0, start):]).group(1)
    changed = re.sub(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?', shift, text[values + len('values('):end])
    print(f'{pin}: setup to {clock} made {ARC_SHIFT_PS:g} ps smaller')
    return text[:values + len('values(')] + changed + text[end:]


def moved_pin(text):
    """The first signal pin of the abstract, moved along the edge it lies on."""
    for match in re.finditer(r'  PIN (\S+)\n    DIRECTION \S+ ;\n    USE SIGNAL ;\n(?:.*\n)*?        RECT +(\S+) (\S+) (\S+) (\S+) ;',
                             text):
        name = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        width, height = (float(value) for value in re.search(r'SIZE (\S+) BY (\S+) ;', text).groups())
        if y0 <= 0 or y1 >= height:
            rect = (x0 + PIN_SHIFT_UM, y0, x1 + PIN_SHIFT_UM, y1)
        else:
            rect = (x0, y0 + PIN_SHIFT_UM, x1, y1 + PIN_SHIFT_UM)
        line = '        RECT  ' + ' '.join(f'{value:.3f}'.rstrip('0').rstrip('.') for value in rect) + ' ;'
        print(f'{name}: moved {PIN_SHIFT_UM:g} um along its edge')
        start, end = match.span(2)[0], match.span(5)[1] + 2
        line_start = text.rindex('\n', 0, start) + 1
        return text[:line_start] + line + text[end:]
    raise SystemExit('no signal pin found')


def short_budgets(text):
    """Every latest port delay of a stand-alone SDC 50 ps larger, which leaves the port less of the period."""
    count = 0

    def shift(match):
        nonlocal count
        count += 1
        return f'{match.group(1)}{float(match.group(2)) + BUDGET_SHIFT_PS:.4f}{match.group(3)}'

    text = re.sub(r'^(set_(?:input|output)_delay )(-?[\d.]+)( .*-max .*)$', shift, text, flags=re.M)
    if not count:
        raise SystemExit('no port delay with -max found')
    print(f'{count} port delays made {BUDGET_SHIFT_PS:g} ps larger')
    return text


def inner_reference(text, pin):
    """A stand-alone SDC with one more port delay, counted from a pin inside a macro."""
    port = re.search(r'^set_input_delay .*\[get_ports \{([^}]+)\}\]$', text, flags=re.M)
    if not port:
        raise SystemExit('no input delay found')
    print(f'{port.group(1)}: input delay counted from {pin}')
    return text.rstrip('\n') + (f'\nset_input_delay 0.0000 -clock [get_clocks {{clk}}] -max -add_delay '
                                f'-reference_pin [get_pins {{{pin}}}] [get_ports {{{port.group(1)}}}]\n')


def main():
    kind, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    faults = {'arc': faster_arc, 'pin': moved_pin, 'budget': short_budgets}
    if kind == 'reference':
        text = inner_reference(text, sys.argv[4])
    elif kind in faults:
        text = faults[kind](text)
    else:
        raise SystemExit(f'unknown fault {kind}')
    with open(target, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
