#!/usr/bin/env python3
"""Check that a speed grade's layout fits another grade's slot.

Compares two routed DEF files of one level, and optionally their LEF
abstracts, item by item:
  outline   the die area
  pins      every port's layer, shape and place
  tracks    the track grids of every layer
  blocks    the hardened blocks' (tiles') places and orientations
  m7        the M7 obstructions that hold the top's reserved tracks
  abstract  the abstract's size and each pin's layers and shapes
Each item prints PASS or FAIL with the first differences; the exit status is
1 if any item fails, and 2 if a file can't be read or lacks a section that
the item needs.
"""
import argparse
import re
import sys


class ReadError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadError(f'{path}: {error}')


def section(text, name, path):
    match = re.search(r'\n%s (\d+) ;(.*?)\nEND %s' % (name, name), text, re.S)
    if not match:
        raise ReadError(f'{path}: no {name} section')
    return int(match.group(1)), match.group(2)


def def_outline(text, path):
    match = re.search(r'\nDIEAREA (.*?) ;', text)
    if not match:
        raise ReadError(f'{path}: no DIEAREA')
    return {'die': match.group(1).strip()}


def def_pins(text, path):
    count, body = section(text, 'PINS', path)
    pins = {}
    for entry in body.split(';')[:-1]:
        match = re.match(r'\s*-\s+(\S+)\s+\+\s+NET', entry)
        if not match:
            continue
        shapes = re.findall(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if not shapes or not place:
            raise ReadError(f'{path}: pin {match.group(1)} has no shape or place')
        pins[match.group(1)] = (tuple(sorted(shapes)), place.group(2, 3, 4))
    if len(pins) != count:
        raise ReadError(f'{path}: {len(pins)} pins read, the PINS section counts {count}')
    return pins


def def_tracks(text, path):
    tracks = sorted(re.findall(r'\nTRACKS (.*?) ;', text))
    if not tracks:
        raise ReadError(f'{path}: no TRACKS')
    return {str(index): line for index, line in enumerate(tracks)}


def def_blocks(text, path, masters):
    _, body = section(text, 'COMPONENTS', path)
    blocks = {}
    for name, master, x, y, orient in re.findall(
            r'-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', body):
        if master in masters:
            blocks[name] = (master, x, y, orient)
    return blocks


def def_m7(text, path):
    match = re.search(r'\nBLOCKAGES (\d+) ;(.*?)\nEND BLOCKAGES', text, re.S)
    if not match:
        raise ReadError(f'{path}: no BLOCKAGES section')
    rects = []
    for entry in match.group(2).split(';'):
        if re.search(r'-\s+LAYER\s+M7\b', entry):
            rects.extend(re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry))
    if not rects:
        raise ReadError(f'{path}: no M7 obstruction')
    return {str(index): rect for index, rect in enumerate(sorted(rects))}


def lef_abstract(text, path):
    macros = re.findall(r'\nMACRO (\S+)(.*?)\nEND \1', text, re.S)
    if len(macros) != 1:
        raise ReadError(f'{path}: {len(macros)} macros, one expected')
    name, body = macros[0]
    size = re.search(r'\n\s*SIZE (\S+) BY (\S+) ;', body)
    if not size:
        raise ReadError(f'{path}: no SIZE')
    items = {'SIZE': size.groups()}
    for pin, pin_body in re.findall(r'\n\s*PIN (\S+)(.*?)\n\s*END \1', body, re.S):
        shapes = []
        layer = None
        for line in pin_body.split('\n'):
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, tuple(words[1:5])))
        if not shapes:
            raise ReadError(f'{path}: pin {pin} has no shape')
        items[pin] = tuple(sorted(shapes))
    return items


def compare(label, reference, grade):
    differences = []
    for key in sorted(set(reference) | set(grade)):
        if key not in grade:
            differences.append(f'{key}: missing in the grade')
        elif key not in reference:
            differences.append(f'{key}: not in the reference')
        elif reference[key] != grade[key]:
            differences.append(f'{key}: {reference[key]} against {grade[key]}')
    verdict = 'PASS' if not differences else 'FAIL'
    print(f'{verdict} {label}: {len(reference)} in the reference, {len(differences)} differ')
    for line in differences[:5]:
        print(f'  {line}')
    return not differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--ref', required=True, help="the reference grade's DEF")
    parser.add_argument('--grade', required=True, help="the grade's DEF")
    parser.add_argument('--ref-lef', help="the reference grade's abstract")
    parser.add_argument('--grade-lef', help="the grade's abstract")
    parser.add_argument('--blocks', nargs='*', default=[], help='masters of hardened blocks whose places must match')
    parser.add_argument('--m7', action='store_true', help="compare the M7 obstructions of the reserved tracks")
    args = parser.parse_args()
    if bool(args.ref_lef) != bool(args.grade_lef):
        parser.error('give both abstracts or neither')
    try:
        ref, grade = read(args.ref), read(args.grade)
        passed = all([
            compare('outline', def_outline(ref, args.ref), def_outline(grade, args.grade)),
            compare('pins', def_pins(ref, args.ref), def_pins(grade, args.grade)),
            compare('tracks', def_tracks(ref, args.ref), def_tracks(grade, args.grade)),
        ])
        if args.blocks:
            reference = def_blocks(ref, args.ref, args.blocks)
            if not reference:
                raise ReadError(f'{args.ref}: none of {args.blocks} placed')
            passed &= compare('blocks', reference, def_blocks(grade, args.grade, args.blocks))
        if args.m7:
            passed &= compare('m7', def_m7(ref, args.ref), def_m7(grade, args.grade))
        if args.ref_lef:
            passed &= compare('abstract', lef_abstract(read(args.ref_lef), args.ref_lef),
                              lef_abstract(read(args.grade_lef), args.grade_lef))
    except ReadError as error:
        print(f'check_slot: could not be checked: {error}')
        return 2
    print(f"slot: {'PASS' if passed else 'FAIL'} ({args.grade} against {args.ref})")
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
