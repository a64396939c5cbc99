#!/usr/bin/env python3
"""Merge the tile's timing views written at several input transitions.

write_timing_model gives each input pin scalar setup and hold constraints,
taken at the input transition of its session. The top drives the tiles'
pins at up to about 250 ps, and the tile's first gates are slower at a
slow edge, so a view written at one transition is wrong at every other.
The tile's view is therefore written once for each transition in one
session of its corner, and this script joins them: each scalar constraint
becomes a table over the constrained pin's transition, and each data input
gets the last transition as its max_transition, so that the top repairs
what lies beyond the table.

Usage: view_tables.py OUTPUT SLEW:LIB [SLEW:LIB ...]
The first library gives everything but the constraint values. The script
stops when the libraries do not hold the same pins, arcs and constraints
in the same order, or when a value cannot be read.
"""
import re
import sys

CONSTRAINT = re.compile(
    r'(?P<head>(?P<indent>[ ]*)(?P<edge>rise|fall)_constraint\(scalar\) \{\s*\n)'
    r'(?P<values>\s*values\("(?P<value>[-0-9.eE+]+)"\);\s*\n)'
    r'(?P<tail>[ ]*\})')
INPUT_PIN = re.compile(
    r'(?P<head>[ ]*pin\("(?P<name>[^"]+)"\) \{\s*\n(?P<indent>[ ]*)direction : input;\s*\n)')
TEMPLATE_ANCHOR = re.compile(r'\n([ ]*)lu_table_template\(')
TEMPLATE = 'ymir_input_transition'


def fail(message):
    sys.stderr.write(f"view_tables: FAIL, {message}\n")
    sys.exit(1)


def main(argv):
    if len(argv) < 3:
        fail("usage: view_tables.py OUTPUT SLEW:LIB [SLEW:LIB ...]")
    output = argv[1]
    views = []
    for item in argv[2:]:
        slew, _, path = item.partition(':')
        try:
            value = float(slew)
        except ValueError:
            fail(f"'{item}' does not start with a transition")
        with open(path) as handle:
            views.append((value, path, handle.read()))
    slews = [view[0] for view in views]
    if slews != sorted(slews) or len(set(slews)) != len(slews):
        fail(f"the transitions {slews} do not rise")

    # The constraint values of each view, in the order of the file
    tables = []
    for slew, path, text in views:
        found = list(CONSTRAINT.finditer(text))
        if not found:
            fail(f"{path} holds no scalar constraint")
        tables.append(found)
    base = views[0][2]
    count = len(tables[0])
    for (slew, path, text), found in zip(views, tables):
        if len(found) != count:
            fail(f"{path} holds {len(found)} constraints, the first view {count}")
        # Everything but the constraint values must agree
        if CONSTRAINT.sub('', text) != CONSTRAINT.sub('', base):
            stripped = [line for line in CONSTRAINT.sub('', text).splitlines()
                        if 'comment' not in line]
            reference = [line for line in CONSTRAINT.sub('', base).splitlines()
                         if 'comment' not in line]
            if stripped != reference:
                fail(f"{path} differs from the first view outside the constraint values")

    index = ', '.join(f'{slew:.1f}' for slew in slews)

    # Replace each scalar constraint by its table over the transition
    pieces = []
    last = 0
    for number, match in enumerate(tables[0]):
        values = ', '.join(found[number].group('value') for found in tables)
        indent = match.group('indent')
        pieces.append(base[last:match.start()])
        pieces.append(
            f'{indent}{match.group("edge")}_constraint({TEMPLATE}) {{\n'
            f'{indent}  values("{values}");\n'
            f'{match.group("tail")}')
        last = match.end()
    pieces.append(base[last:])
    merged = ''.join(pieces)

    # The template goes ahead of the first one that the library has
    anchor = TEMPLATE_ANCHOR.search(merged)
    if anchor is None:
        fail("the first view has no lu_table_template to stand beside")
    indent = anchor.group(1)
    template = (f'\n{indent}lu_table_template({TEMPLATE}) {{\n'
                f'{indent}  variable_1 : constrained_pin_transition;\n'
                f'{indent}  index_1("{index}");\n'
                f'{indent}}}')
    merged = merged[:anchor.start()] + template + merged[anchor.start():]

    # A transition limit on every data input: the clock's pin has no
    # constraint of its own and keeps none
    limited = 0

    def limit(match):
        nonlocal limited
        if match.group('name') == 'core_clk':
            return match.group(0)
        limited += 1
        return (match.group('head') +
                f'{match.group("indent")}max_transition : {slews[-1]:.1f};\n')

    merged = INPUT_PIN.sub(limit, merged)
    if limited == 0:
        fail("no input pin took a transition limit")

    with open(output, 'w') as handle:
        handle.write(merged)
    print(f"view_tables: {output}: {count} constraints as tables over "
          f"{len(slews)} transitions ({index} ps), max_transition "
          f"{slews[-1]:.1f} ps on {limited} input pins")


if __name__ == '__main__':
    main(sys.argv)
