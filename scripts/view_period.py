#!/usr/bin/env python3
"""Raise a level's minimum clock periods to those of the blocks it holds."""

import argparse
import re
import sys

PERIOD = re.compile(
    r'(timing\s*\(\s*\)\s*\{\s*related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*minimum_period\s*;'
    r'\s*rise_constraint\s*\(scalar\)\s*\{\s*values\s*\(")([\d.]+)("\s*\)\s*;\s*\}'
    r'\s*fall_constraint\s*\(scalar\)\s*\{\s*values\s*\(")([\d.]+)("\s*\)\s*;\s*\})')


def periods(text):
    found = {}
    for match in PERIOD.finditer(text):
        found[match.group(2)] = max(float(match.group(3)), float(match.group(5)), found.get(match.group(2), 0.0))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the level's Liberty view, rewritten in place")
    parser.add_argument("--macro", nargs="+", required=True, help="Liberty views of the blocks inside it")
    options = parser.parse_args()

    text = open(options.view).read()
    own = periods(text)
    if not own:
        sys.exit("%s: no minimum period found" % options.view)
    inner = {}
    for path in options.macro:
        block = periods(open(path).read())
        if not block:
            sys.exit("%s: no minimum period found" % path)
        for clock, value in block.items():
            inner[clock] = max(value, inner.get(clock, 0.0))

    # A block's own paths run on the level's clock as well, so the level
    # can't run faster than its slowest block.
    def raise_period(match):
        clock = match.group(2)
        value = inner.get(clock, 0.0)
        if value <= max(float(match.group(3)), float(match.group(5))):
            return match.group(0)
        print("%s: minimum period of %s raised from %s to %.5f ps by a block" % (
            options.view, clock, match.group(3), value))
        return "%s%.5f%s%.5f%s" % (match.group(1), value, match.group(4), value, match.group(6))

    updated = PERIOD.sub(raise_period, text)
    if updated != text:
        with open(options.view, "w") as handle:
            handle.write(updated)


if __name__ == "__main__":
    main()
