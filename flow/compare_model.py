#!/usr/bin/env python3
# ==============================================================================
# compare_model.py : timing model against flat timing of boundary paths
# ==============================================================================

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

FIGURE_COLUMNS = ['corner', 'check', 'port', 'edge', 'clock', 'other', 'slew_ps', 'load_ff',
                  'arrival_ps', 'required_ps', 'flat_ps']


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ==============================================================================
# Liberty
# ==============================================================================

def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def parse_liberty(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    root = Group('file', [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ''
        if following == ':':
            end = stream.index(';', position)
            stack[-1].attributes[token] = ' '.join(stream[position + 2:end]).strip('"')
            position = end + 1
        elif following == '(':
            close = stream.index(')', position)
            args = [item.strip('"') for item in stream[position + 2:close] if item != ',']
            after = stream[close + 1] if close + 1 < len(stream) else ''
            if after == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes[token] = args
                position = close + 2 if after == ';' else close + 1
        else:
            raise ValueError(f'{path}: unexpected token {token!r} near token {position}')
    if len(stack) != 1:
        raise ValueError(f'{path}: {len(stack) - 1} groups left open')
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


def interpolate(axis, value):
    """Index below the value and the weight of the index above, linear outside the axis."""
    if len(axis) == 1:
        return 0, 0.0
    below = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return below, (value - axis[below]) / (axis[below + 1] - axis[below])


def lookup(table, template, point):
    variables = [template.attributes[key] for key in ('variable_1', 'variable_2') if key in template.attributes]
    axes = []
    for number, variable in enumerate(variables, 1):
        index = table.attributes.get(f'index_{number}') or template.attributes[f'index_{number}']
        axes.append((numbers(index[0]), point[variable]))
    rows = [numbers(row) for row in table.attributes['values']]
    if len(axes) == 1:
        (axis, value), = axes
        below, weight = interpolate(axis, value)
        row = rows[0]
        return row[below] + weight * (row[below + 1] - row[below]) if len(axis) > 1 else row[0]
    (axis_1, value_1), (axis_2, value_2) = axes
    below_1, weight_1 = interpolate(axis_1, value_1)
    below_2, weight_2 = interpolate(axis_2, value_2)

    def along_2(row):
        return row[below_2] + weight_2 * (row[below_2 + 1] - row[below_2])

    low = along_2(rows[below_1])
    high = along_2(rows[below_1 + 1])
    return low + weight_1 * (high - low)


class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path).children('library')
        if len(library) != 1:
            raise ValueError(f'{path}: expected one library, found {len(library)}')
        self.templates = {group.args[0]: group for group in library[0].children('lu_table_template')}
        cells = library[0].children('cell')
        if len(cells) != 1:
            raise ValueError(f'{path}: expected one cell, found {len(cells)}')
        self.pins = {}
        for pin in cells[0].children('pin'):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].children('bus'):
            for pin in bus.children('pin'):
                self.pins[pin.args[0]] = pin

    # Every arc of the kind counts: a check or a late delay takes the
    # largest, an early delay the smallest, as the timing tool does.
    def figure(self, port, check, edge, clock, slew, load):
        if port not in self.pins:
            raise ValueError(f'{self.path}: no pin {port}')
        timing_type, table_kind = {
            'setup': ('setup_rising', f'{edge}_constraint'),
            'hold': ('hold_rising', f'{edge}_constraint'),
            'late': ('rising_edge', f'cell_{edge}'),
            'early': ('rising_edge', f'cell_{edge}'),
        }[check]
        # The load axis is the whole net, the pin's own capacitance included,
        # which the timing tool adds to the load outside.
        pin = self.pins[port]
        point = {
            'related_pin_transition': slew,
            'constrained_pin_transition': slew,
            'input_net_transition': slew,
            'total_output_net_capacitance': load + float(pin.attributes.get('capacitance', 0)),
        }
        values = []
        for timing in pin.children('timing'):
            if timing.attributes.get('related_pin') != clock or timing.attributes.get('timing_type') != timing_type:
                continue
            for table in timing.children(table_kind):
                values.append(lookup(table, self.templates[table.args[0]], point))
        if not values:
            raise ValueError(f'{self.path}: pin {port} has no {timing_type} {table_kind} arc from {clock}')
        return min(values) if check == 'early' else max(values)


# ==============================================================================
# Flat figures
# ==============================================================================

def read_figures(path, corner):
    with open(path) as source:
        lines = [line.split() for line in source if line.strip()]
    if not lines or lines[0] != FIGURE_COLUMNS:
        raise ValueError(f'{path}: heading is not {" ".join(FIGURE_COLUMNS)}')
    rows = []
    for fields in lines[1:]:
        if len(fields) != len(FIGURE_COLUMNS):
            raise ValueError(f'{path}: unreadable line {" ".join(fields)}')
        row = dict(zip(FIGURE_COLUMNS, fields))
        if row['corner'] != corner:
            raise ValueError(f'{path}: line of corner {row["corner"]}, expected {corner}')
        for column in FIGURE_COLUMNS[6:]:
            row[column] = float(row[column])
        rows.append(row)
    checks = sorted(row['check'] for row in rows)
    if checks != sorted(['setup', 'hold'] * 2 + ['late', 'early'] * 2):
        raise ValueError(f'{path}: expected two paths of each check, found {" ".join(checks)}')
    return rows


# ==============================================================================
# Table
# ==============================================================================

def compare(options):
    lines = []
    misses = []
    conditions = set()
    for corner, model_path, figures_path in options.corner:
        model = Model(model_path)
        for row in read_figures(figures_path, corner):
            value = model.figure(row['port'], row['check'], row['edge'], row['clock'],
                                 row['slew_ps'], row['load_ff'])
            difference = value - row['flat_ps']
            line = (f"{corner:<6} {row['check']:<6} {row['port']:<18} {row['edge']:<5} {row['other']:<34} "
                    f"{row['arrival_ps']:>10.1f} {row['required_ps']:>11.1f} {row['flat_ps']:>8.1f} "
                    f"{value:>9.1f} {difference:>8.1f}")
            lines.append(line)
            conditions.add((row['slew_ps'], row['load_ff']))
            if abs(difference) > options.limit:
                misses.append(line)
    if len(conditions) != 1:
        raise ValueError(f'the figures were taken at different port conditions {sorted(conditions)}')
    (slew, load), = conditions

    with open(options.out, 'w') as table:
        table.write(f'# Written by flow/compare_model.py: timing models against the flat timing of the\n'
                    f'# layout in {options.source}, ports at {slew:g} ps and {load:g} fF, limit {options.limit:g} ps.\n'
                    f'# setup, hold: time at the port against the clock at its port.\n'
                    f'# late, early: clock port to port, flat_ps without the derate, as in the model.\n')
        table.write(f"{'corner':<6} {'check':<6} {'port':<18} {'edge':<5} {'other end':<34} "
                    f"{'arrival_ps':>10} {'required_ps':>11} {'flat_ps':>8} {'model_ps':>9} {'diff_ps':>8}\n")
        table.write('\n'.join(lines) + '\n')
    return lines, misses


# A limit missed exits with 1, and anything that stops the comparison with 2.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', nargs=3, action='append', required=True,
                        metavar=('NAME', 'MODEL', 'FIGURES'))
    parser.add_argument('--limit', type=float, required=True, help='largest difference, ps')
    parser.add_argument('--source', required=True, help='layout folder, for the heading')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    try:
        lines, misses = compare(options)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'compare: {error}', file=sys.stderr)
        return 2

    with open(options.out) as table:
        print(table.read(), end='')
    if misses:
        print(f'compare: {len(misses)} of {len(lines)} model figures differ from flat timing by more than '
              f'{options.limit:g} ps', file=sys.stderr)
        return 1
    print(f'compare: {len(lines)} model figures within {options.limit:g} ps of flat timing')
    return 0


if __name__ == '__main__':
    sys.exit(main())
