#!/usr/bin/env python3
"""Join the tile's timing views and put the measured derates and clock
transitions into them.

write_timing_model gives each input pin scalar setup and hold constraints,
taken at the input transition of its session. The top drives the tiles'
pins at up to about 250 ps, and the tile's first gates are slower at a
slow edge, so the view is written once for each transition in one session
of its corner, and this script joins them into tables over the constrained
pin's transition. Each data input gets the last transition as its
max_transition, so that the top repairs what lies beyond the table.

write_timing_model also leaves the derates out of the constraints, gives
each output arc the derated latest arrival, and takes every arc at the
ideal clock transition. The top applies its own derates to the view's
delay arcs and none to its constraints. The session therefore measures
every port's slack with the derates and without them (abstract.tcl), at
each input and clock transition, against the ideal clock edge with no
uncertainty, and this script
- makes each constraint the derated one, as a table over the constrained
  pin's and the clock's transitions, and
- makes each output's delay a table over the clock's transition and the
  load, through the plain arrivals measured at two loads: the latest
  (--arrivals max, for the view that decides setup) or the earliest (min,
  for the views that decide hold), with the model's shape over the load.
It first checks that the view agrees with the measures at the ideal clock
transition: each constraint with the plain measure within 1 ps (a
multicycle path of the SDC moves the measure by whole periods), and each
output table with the derated latest arrival within 15 ps or 5%.

Usage: view_tables.py OUTPUT --measures FILE --arrivals min|max SLEW:LIB [SLEW:LIB ...]
The first library gives everything but the constraint values. The script
stops when the libraries do not hold the same pins, arcs and constraints
in the same order, when a value or a measure cannot be read, when a
constraint or an output arc has no measure, or when a check fails.
"""
import bisect
import math
import re
import sys

CONSTRAINT = re.compile(
    r'(?P<head>(?P<indent>[ ]*)(?P<edge>rise|fall)_constraint\(scalar\) \{\s*\n)'
    r'(?P<values>\s*values\("(?P<value>[-0-9.eE+]+)"\);\s*\n)'
    r'(?P<tail>[ ]*\})')
INPUT_PIN = re.compile(
    r'(?P<head>[ ]*pin\("(?P<name>[^"]+)"\) \{\s*\n(?P<indent>[ ]*)direction : input;\s*\n)')
PIN = re.compile(r'\bpin\("(?P<name>[^"]+)"\) \{')
TIMING_TYPE = re.compile(r'timing_type : (?P<type>[a-z_]+);')
DELAY = re.compile(
    r'(?P<indent>[ ]*)cell_(?P<edge>rise|fall)\((?P<template>[^)]+)\) \{\s*\n'
    r'\s*index_1\("(?P<index>[^"]*)"\);\s*\n\s*values\("(?P<values>[^"]*)"\);')
TEMPLATE_ANCHOR = re.compile(r'\n([ ]*)lu_table_template\(')
CONSTRAINT_TEMPLATE = 'ymir_input_transition'
DELAY_TEMPLATE = 'ymir_clock_to_output'
KNOWN_TYPES = {'setup_rising', 'hold_rising', 'rising_edge',
               'min_clock_tree_path', 'max_clock_tree_path'}
# ps between the view's constraints and the plain measures
TOLERANCE = 1.0
# ps, or share of the arrival if more, between the view's clock-to-output
# delay and the derated latest arrival: write_timing_model's own delay
# differed by -8.8 to +2.6 ps on run 31's routed tile at FF, and by 2% on
# the placed tile, whose clock is one net; a larger gap means that the
# measures are not those of the view
MODEL_TOLERANCE = 15.0
MODEL_SHARE = 0.05


def fail(message):
    sys.stderr.write(f"view_tables: FAIL, {message}\n")
    sys.exit(1)


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"cannot read {what} '{text}'")
    if math.isnan(value):
        fail(f"{what} is not a number")
    return value


def read_measures(path):
    """Slacks keyed by (derates, clock transition, transition or load, pin,
    kind, edge), with 'L11.52' for an output's load. Unconstrained ports
    (infinite slack) are kept as None."""
    period = None
    slacks = {}
    clocks = set()
    loads = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the measures {path}: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            where = f"{path}:{line_number}"
            if len(fields) == 2 and fields[0] == 'period':
                period = number(fields[1], f"{where} period")
                continue
            if len(fields) != 7 or fields[0] not in ('derated', 'plain') \
                    or fields[4] not in ('min', 'max') or fields[5] not in ('rise', 'fall'):
                fail(f"{where} is no measure: '{line.rstrip()}'")
            derates, clock, point, pin, kind, edge, slack = fields
            clock = number(clock, f"{where} clock transition")
            clocks.add(clock)
            if point.startswith('L'):
                load = number(point[1:], f"{where} load")
                loads.add(load)
                point = f"L{load:g}"
            else:
                point = f"{number(point, f'{where} transition'):.1f}"
            value = None if slack.strip().upper() in ('INF', '-INF') else number(slack, f"{where} slack")
            if value is not None and abs(value) >= 1e20:
                value = None
            slacks[(derates, f"{clock:.1f}", point, pin, kind, edge)] = value
    if period is None:
        fail(f"the measures {path} give no period")
    if len(loads) != 2:
        fail(f"the measures {path} give the outputs at {len(loads)} loads, not two")
    clocks = sorted(clocks)
    if clocks[0] != 0.0:
        fail(f"the measures {path} start at a clock transition of {clocks[0]} ps, not at the views' 0 ps")
    return period, clocks, sorted(loads), slacks


def measure(slacks, key, what):
    if key not in slacks:
        fail(f"no measure for {what} ({' '.join(key)})")
    value = slacks[key]
    if value is None:
        fail(f"{what} is unconstrained in the measures ({' '.join(key)})")
    return value


def owners(text, pattern, group):
    """Sorted start positions and names of each match, to find the one that
    encloses a later position."""
    found = [(match.start(), match.group(group)) for match in pattern.finditer(text)]
    return [position for position, _ in found], [name for _, name in found]


def owner(table, position, what):
    starts, names = table
    index = bisect.bisect_right(starts, position) - 1
    if index < 0:
        fail(f"no {what} ahead of position {position}")
    return names[index]


def interpolate(index, values, load):
    if load < index[0] or load > index[-1]:
        fail(f"the load {load} lies outside the table's index {index}")
    for left in range(len(index) - 1):
        if index[left] <= load <= index[left + 1]:
            span = index[left + 1] - index[left]
            share = 0.0 if span == 0 else (load - index[left]) / span
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def rows(table):
    """Liberty values of a two-dimensional table, on one line, since not
    every reader of the view takes a continued line."""
    return 'values(' + ', '.join('"' + ', '.join(f'{value:.5f}' for value in row) + '"' for row in table) + ');'


def main(argv):
    args = argv[2:]
    options = {}
    while len(args) >= 2 and args[0] in ('--measures', '--arrivals'):
        options[args[0]] = args[1]
        args = args[2:]
    if len(argv) < 2 or not args or set(options) != {'--measures', '--arrivals'} \
            or options['--arrivals'] not in ('min', 'max'):
        fail("usage: view_tables.py OUTPUT --measures FILE --arrivals min|max SLEW:LIB [SLEW:LIB ...]")
    output = argv[1]
    period, clocks, loads, slacks = read_measures(options['--measures'])
    arrivals = options['--arrivals']
    views = []
    for item in args:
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
    ideal = f"{clocks[0]:.1f}"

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

    pins = owners(base, PIN, 'name')
    types = owners(base, TIMING_TYPE, 'type')
    unknown = set(types[1]) - KNOWN_TYPES
    if unknown:
        fail(f"the view holds arcs that this script does not handle: {sorted(unknown)}")

    # Each constraint as the model's plain one at the ideal clock plus the
    # slack that the derates and the clock's transition take. A hold
    # constraint is the negative hold slack, a setup constraint the period
    # less the setup slack.
    pieces = []
    last = 0
    worst_gap = 0.0
    added = []
    multicycle = set()
    for number_, match in enumerate(tables[0]):
        pin = owner(pins, match.start(), 'pin')
        kind_of = owner(types, match.start(), 'timing type')
        if kind_of not in ('setup_rising', 'hold_rising'):
            fail(f"a constraint of pin {pin} stands under {kind_of}")
        kind = 'min' if kind_of == 'hold_rising' else 'max'
        edge = match.group('edge')
        table = []
        for (slew, path, text), found in zip(views, tables):
            model = number(found[number_].group('value'), f"a constraint value in {path}")
            point = f'{slew:.1f}'
            what = f"the {kind_of} {edge} constraint of {pin} at {point} ps"
            plain = measure(slacks, ('plain', ideal, point, pin, kind, edge), what)
            expected = -plain if kind == 'min' else period - plain
            # The view times every input in one cycle; a multicycle path of
            # the SDC (scan_en in the flow) moves the measured setup by
            # whole periods, which the derates' share does not depend on
            cycles = 0 if kind == 'min' else round((model - expected) / period)
            if cycles:
                multicycle.add(pin)
            gap = abs(model - expected - cycles * period)
            worst_gap = max(worst_gap, gap)
            if gap > TOLERANCE:
                fail(f"{what} reads {model:.2f} ps in the view and "
                     f"{expected + cycles * period:.2f} ps measured without derates")
            row = []
            for clock in clocks:
                derated = measure(slacks, ('derated', f'{clock:.1f}', point, pin, kind, edge),
                                  f"{what} and a clock transition of {clock:.1f} ps")
                row.append(model + plain - derated)
            added.append(row[0] - model)
            table.append(row)
        indent = match.group('indent')
        pieces.append(base[last:match.start()])
        pieces.append(
            f'{indent}{edge}_constraint({CONSTRAINT_TEMPLATE}) {{\n'
            f'{indent}  {rows(table)}\n'
            f'{match.group("tail")}')
        last = match.end()
    pieces.append(base[last:])
    merged = ''.join(pieces)

    # Each output's clock-to-output delay as the plain arrival, over the
    # clock's transition and the load
    pins = owners(merged, PIN, 'name')
    types = owners(merged, TIMING_TYPE, 'type')
    pieces = []
    last = 0
    shifts = []
    worst_model_gap = 0.0
    caps_text = None
    for match in DELAY.finditer(merged):
        kind_of = owner(types, match.start(), 'timing type')
        pin = owner(pins, match.start(), 'pin')
        if kind_of != 'rising_edge':
            fail(f"a delay table of pin {pin} stands under {kind_of}")
        edge = match.group('edge')
        what = f"the {edge} arrival at {pin}"
        if caps_text is None:
            caps_text = match.group('index')
        elif match.group('index') != caps_text:
            fail(f"the {edge} table of {pin} has another load index than the first table")
        caps = [number(value, f"an index of {pin}") for value in match.group('index').split(',')]
        model = [number(value, f"a delay of {pin}") for value in match.group('values').split(',')]
        if len(caps) != len(model):
            fail(f"the {edge} table of {pin} has {len(model)} values for {len(caps)} loads")
        at_loads = [interpolate(caps, model, load) for load in loads]
        if at_loads[1] <= at_loads[0]:
            fail(f"{what} does not grow with the load in the view")
        latest = period - measure(slacks, ('derated', ideal, f'L{loads[0]:g}', pin, 'max', edge), what)
        gap = abs(at_loads[0] - latest)
        worst_model_gap = max(worst_model_gap, gap)
        if gap > max(MODEL_TOLERANCE, MODEL_SHARE * abs(latest)):
            fail(f"{what} reads {at_loads[0]:.2f} ps in the view and {latest:.2f} ps measured with derates")
        table = []
        first = None
        for clock in clocks:
            target = []
            for load in loads:
                key = ('plain', f'{clock:.1f}', f'L{load:g}', pin, arrivals, edge)
                slack = measure(slacks, key, f"{what} at a clock transition of {clock:.1f} ps")
                target.append(period - slack if arrivals == 'max' else slack)
            if target[1] <= target[0]:
                fail(f"{what} does not grow with the load in the measures")
            # The table through the two measured arrivals, with the model's shape
            scale = (target[1] - target[0]) / (at_loads[1] - at_loads[0])
            offset = target[0] - scale * at_loads[0]
            table.append([scale * value + offset for value in model])
            if first is None:
                first = target[0]
        shifts.append(first - at_loads[0])
        indent = match.group('indent')
        clock_index = ', '.join(f'{clock:.1f}' for clock in clocks)
        pieces.append(merged[last:match.start()])
        pieces.append(
            f'{indent}cell_{edge}({DELAY_TEMPLATE}) {{\n'
            f'{indent}  index_1("{clock_index}");\n'
            f'{indent}  index_2("{caps_text}");\n'
            f'{indent}  {rows(table)}')
        last = match.end()
    pieces.append(merged[last:])
    if not shifts:
        fail("the view holds no clock-to-output table")
    merged = ''.join(pieces)

    # The templates go ahead of the first one that the library has
    anchor = TEMPLATE_ANCHOR.search(merged)
    if anchor is None:
        fail("the first view has no lu_table_template to stand beside")
    indent = anchor.group(1)
    slew_index = ', '.join(f'{slew:.1f}' for slew in slews)
    clock_index = ', '.join(f'{clock:.1f}' for clock in clocks)
    templates = (f'\n{indent}lu_table_template({CONSTRAINT_TEMPLATE}) {{\n'
                 f'{indent}  variable_1 : constrained_pin_transition;\n'
                 f'{indent}  variable_2 : related_pin_transition;\n'
                 f'{indent}  index_1("{slew_index}");\n'
                 f'{indent}  index_2("{clock_index}");\n'
                 f'{indent}}}'
                 f'\n{indent}lu_table_template({DELAY_TEMPLATE}) {{\n'
                 f'{indent}  variable_1 : input_net_transition;\n'
                 f'{indent}  variable_2 : total_output_net_capacitance;\n'
                 f'{indent}  index_1("{clock_index}");\n'
                 f'{indent}  index_2("{caps_text}");\n'
                 f'{indent}}}')
    merged = merged[:anchor.start()] + templates + merged[anchor.start():]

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
          f"{len(slews)} transitions ({slew_index} ps) and {len(clocks)} clock transitions "
          f"({clock_index} ps), max_transition {slews[-1]:.1f} ps on {limited} input pins; "
          f"the derates add {min(added):.1f} to {max(added):.1f} ps at the ideal clock "
          f"(the view within {worst_gap:.2f} ps of the plain measures, "
          f"{len(multicycle)} inputs under a multicycle path); {len(shifts)} output tables "
          f"at the {'latest' if arrivals == 'max' else 'earliest'} plain arrival, moved "
          f"{min(shifts):.1f} to {max(shifts):.1f} ps at {loads[0]:g} fF and the ideal clock "
          f"(the view within {worst_model_gap:.1f} ps of the derated latest arrival)")


if __name__ == '__main__':
    main(sys.argv)
