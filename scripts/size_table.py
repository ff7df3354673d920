#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DB_SCRIPT = os.path.join(PROJECT, 'scripts', 'size_table_db.tcl')
LEFT_OUT = re.compile(r'^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)')
FLOP = re.compile(r'^(ASYNC_)?S?DF')
UNIT = re.compile(r'^(u_\w+)\.')
ANONYMOUS = re.compile(r'^_\d+_$')
CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-FxXzZ]+$")

GLUE = 'Top level'
KINDS = [
    ('placement', 'Placement repair buffers'),
    ('ports', 'Port buffers'),
    ('clock', 'Clock tree buffers'),
    ('clones', 'Clock gate clones'),
    ('hold', 'Hold buffers'),
    ('repair', 'Repair buffers after placement'),
    ('eco_ports', 'Port buffers after placement'),
    ('other', 'Other'),
]
REPAIR_NAMES = re.compile(r'^(place|wire|load_slew|rebuffer|split|max_cap|max_length|buffer)\d+$')


class Failure(Exception):
    pass


def read_database(path):
    if not os.path.isfile(path):
        raise Failure(f'missing {path}')
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, 'instances.txt')
        environment = dict(os.environ, PMX_DB=path, PMX_LIST=listing)
        run = subprocess.run(['openroad', '-exit', '-no_init', '-no_splash', DB_SCRIPT],
                             env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(listing):
            raise Failure(f'openroad could not list {path}:\n{run.stdout}{run.stderr}')
        with open(listing) as handle:
            lines = handle.read().split('\n')
    if 'end' not in lines:
        raise Failure(f'the listing of {path} is cut short')
    masters, instances = {}, []
    for line in lines[:lines.index('end')]:
        fields = line.split('\t')
        if fields[0] == 'master' and len(fields) >= 4:
            pins = {}
            for pin in fields[4:]:
                name, direction = pin.rsplit(':', 1)
                pins[name.split('[')[0]] = direction
            masters[fields[1]] = {'type': fields[2], 'block': fields[3] == '1', 'pins': pins}
        elif fields[0] == 'inst' and len(fields) == 4:
            instances.append((fields[1], fields[2], fields[3] == '1'))
        else:
            raise Failure(f'unparsed line in the listing of {path}: {line}')
    return masters, instances


def counted(master):
    return master['type'] == 'CORE' and not master['block'] and not LEFT_OUT.match(master['name'])


def read_netlist(path, masters):
    if not os.path.isfile(path):
        raise Failure(f'missing {path}')
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    modules = re.findall(r'^\s*module\s+(\w+)', text, re.M)
    if len(modules) != 1:
        raise Failure(f'{path} holds {len(modules)} modules, a flat netlist holds one')
    header_end = text.index(');', text.index('module')) + 2
    body = text[header_end:text.rindex('endmodule')]

    cells, named = [], set()
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire'):
            continue
        match = re.fullmatch(r'(\w+)\s+(\\\S+|\w+)\s*\((.*)\)', statement, re.S)
        if not match or match[1] not in masters:
            raise Failure(f'unparsed statement in {path}: {statement[:120]}')
        kind, name, pins = match[1], match[2].lstrip('\\'), match[3]
        connections = []
        for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', pins):
            direction = masters[kind]['pins'].get(pin)
            if direction is None:
                raise Failure(f'{kind} of {name} has no pin {pin}')
            for net in expression.strip().strip('{}').split(','):
                net = net.strip().lstrip('\\').replace(' ', '')
                if net and not CONSTANT.match(net):
                    connections.append((direction, net))
        cells.append({'name': name, 'master': kind, 'connections': connections})
        for direction, net in connections:
            if not ANONYMOUS.match(net):
                named.add(net)
    if not cells:
        raise Failure(f'no cells in {path}')
    return cells, named


def attribute(cells, named):
    # A flat netlist keeps the unit prefix on flops, clock gates and a few named signals only, so
    # every other cell is given the unit of the registers it feeds, or failing that of the
    # registers that feed it. Top-level signals stop the search, because logic ahead of one belongs
    # to the unit driving it and logic behind one to the unit it enters.
    driver, loads = {}, {}
    for index, cell in enumerate(cells):
        for direction, net in cell['connections']:
            if direction == 'OUTPUT':
                driver[net] = index
            elif direction == 'INPUT':
                loads.setdefault(net, []).append(index)

    units = [None] * len(cells)
    for index, cell in enumerate(cells):
        match = UNIT.match(cell['name'])
        if not match:
            outputs = {UNIT.match(net) for direction, net in cell['connections'] if direction == 'OUTPUT'}
            outputs = {found[1] for found in outputs if found}
            match = [None, outputs.pop()] if len(outputs) == 1 else None
        if match:
            units[index] = match[1]

    names = sorted({unit for unit in units if unit} | {found[1] for found in map(UNIT.match, named) if found})
    bits = {unit: 1 << position for position, unit in enumerate(names)}
    boundary = 1 << len(names)
    top_level = {net for net in named if not UNIT.match(net)}

    def cone(start, memo, forward):
        side = 'OUTPUT' if forward else 'INPUT'
        stack, path = [(start, False)], set()
        while stack:
            index, expanded = stack.pop()
            if index in memo:
                continue
            if not expanded and index in path:
                raise Failure(f'combinational loop through {cells[index]["name"]}')
            mask, neighbours = 0, []
            for direction, net in cells[index]['connections']:
                if direction != side:
                    continue
                if net in top_level:
                    mask |= boundary
                elif forward:
                    neighbours.extend(loads.get(net, ()))
                elif net in driver:
                    neighbours.append(driver[net])
            if expanded:
                for neighbour in neighbours:
                    mask |= bits[units[neighbour]] if units[neighbour] else memo[neighbour]
                memo[index] = mask
                path.discard(index)
                continue
            stack.append((index, True))
            path.add(index)
            for neighbour in neighbours:
                if units[neighbour] is None and neighbour not in memo:
                    stack.append((neighbour, False))
        return memo[start]

    def single(mask):
        if mask and not mask & boundary and not mask & (mask - 1):
            return names[mask.bit_length() - 1]
        return None

    feeds, fed_by = {}, {}
    result = {}
    for index, cell in enumerate(cells):
        unit = units[index]
        if unit is None:
            unit = single(cone(index, feeds, True)) or single(cone(index, fed_by, False)) or GLUE
        result[cell['name']] = unit
    return names, result


def kind_of(name, master, placed_names):
    if re.search(r'_clone_\d+$', name) and master.startswith('ICG'):
        return 'clones'
    if name.startswith('clkbuf_') or re.match(r'^(clkload|skew_buffer_)\d+$', name):
        return 'clock'
    if re.match(r'^hold\d+$', name):
        return 'hold'
    if re.match(r'^(input|output)\d+$', name):
        return 'ports'
    if re.match(r'^port_buffer_eco_\d+$', name):
        return 'eco_ports'
    if REPAIR_NAMES.match(name):
        return 'placement' if name in placed_names else 'repair'
    return 'other'


def tally(instances, masters, units, placed_names, unknown, assigned=None):
    counts = {}
    macros = 0
    for database_name, master_name, placed in instances:
        name = database_name.replace('\\', '')
        master = dict(masters[master_name], name=master_name)
        if master['block']:
            macros += 1
            continue
        if not counted(master):
            continue
        if placed is not None and not placed:
            raise Failure(f'{name} is not placed')
        row = units.get(name)
        if row is None:
            match = UNIT.match(name)
            kind = kind_of(name, master_name, placed_names)
            row = match[1] if match and kind == 'other' else kind
            if row == 'other':
                unknown.append(name)
        flops, cells = counts.get(row, (0, 0))
        counts[row] = (flops + bool(FLOP.match(master_name)), cells + 1)
        if assigned is not None:
            assigned.append((database_name, 'glue' if row == GLUE else row))
    return counts, macros


def number(value):
    return f'{value:,}'


def main():
    parser = argparse.ArgumentParser(description='Flops and cells by unit as a reStructuredText table')
    parser.add_argument('netlist', help='synthesized netlist (1_2_yosys.v)')
    parser.add_argument('placed', help='placed database (3_place.odb)')
    parser.add_argument('final', help='routed database (6_final.odb)')
    parser.add_argument('-o', '--output', help='table file, stdout when left out')
    parser.add_argument('--units', help='file listing every counted cell of the routed database with its unit or kind')
    arguments = parser.parse_args()

    try:
        placed_masters, placed = read_database(arguments.placed)
        final_masters, final = read_database(arguments.final)
        cells, named = read_netlist(arguments.netlist, placed_masters)
        names, units = attribute(cells, named)

        unknown = []
        synthesis = [(cell['name'], cell['master'], None) for cell in cells]
        placed_names = {name.replace('\\', '') for name, master, status in placed}
        assigned = []
        stages = [tally(synthesis, placed_masters, units, placed_names, unknown),
                  tally(placed, placed_masters, units, placed_names, unknown),
                  tally(final, final_masters, units, placed_names, unknown, assigned)]
    except Failure as error:
        print(f'SIZE TABLE FAIL: {error}', file=sys.stderr)
        return 1
    if unknown:
        shown = ', '.join(sorted(set(unknown))[:20])
        print(f'size table: {len(set(unknown))} cells of no known kind, counted as other: {shown}',
              file=sys.stderr)

    # units, largest first at synthesis
    synthesized = stages[0][0]
    order = sorted(names, key=lambda unit: (-synthesized.get(unit, (0, 0))[1], unit))
    rows = [(f'``{unit}``', unit) for unit in order] + [(GLUE, GLUE)] + [(label, key) for key, label in KINDS]
    stray = set().union(*(counts for counts, macros in stages)) - {key for label, key in rows}
    if stray:
        print(f'SIZE TABLE FAIL: rows without a label: {", ".join(sorted(stray))}', file=sys.stderr)
        return 1

    lines = [
        f'.. generated by scripts/size_table.py from {arguments.netlist}, {arguments.placed} and {arguments.final}',
        '',
        '.. list-table:: Flops and cells by unit',
        '   :header-rows: 1',
        '',
        '   * - Unit',
        '     - Flops at synthesis',
        '     - Cells at synthesis',
        '     - Flops placed',
        '     - Cells placed',
        '     - Flops routed',
        '     - Cells routed',
    ]
    totals = [0] * 6
    for label, key in rows:
        values = []
        for counts, macros in stages:
            values.extend(counts.get(key, (0, 0)))
        totals = [total + value for total, value in zip(totals, values)]
        lines.append(f'   * - {label}')
        lines.extend(f'     - {number(value)}' for value in values)
    lines.append('   * - Total')
    lines.extend(f'     - {number(value)}' for value in totals)
    lines.append('   * - Macros (``fakeram7_64x256``), not in the total')
    for counts, macros in stages:
        lines.extend(['     - 0', f'     - {number(macros)}'])
    text = '\n'.join(lines) + '\n'

    # unit or kind of every routed cell
    if arguments.units:
        spaced = [name for name, row in assigned if re.search(r'\s', name)]
        if spaced:
            print(f'SIZE TABLE FAIL: instance names with white space: {", ".join(spaced[:20])}', file=sys.stderr)
            return 1
        with open(arguments.units, 'w') as handle:
            handle.writelines(f'{name} {row}\n' for name, row in assigned)

    if arguments.output:
        with open(arguments.output, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
