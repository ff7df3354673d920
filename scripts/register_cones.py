#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBRARY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
NETLIST = f"build/flow/results/asap7/pmx/{os.environ.get('FLOW_VARIANT', 'base')}/1_2_yosys.v"
REGISTERS = ['u_setup.delta_x1_3', 'u_setup.delta_y1_3', 'u_setup.delta_x2_3', 'u_setup.delta_y2_3']
SAMPLES = 48


class Failure(Exception):
    pass


def port(register, kind):
    return re.sub(r'(\[\d+\])?$', rf'.{kind}\1', register, count=1)


def register(name):
    return re.sub(r'\.[qd](\[\d+\])?$', r'\1', name)


def vector(name):
    match = re.fullmatch(r'(.*?)(?:\[(\d+)\])?', name)
    return match[1], int(match[2] or 0)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with (gzip.open if path.endswith('.gz') else open)(path, 'rt') as handle:
            for line in handle:
                if match := re.match(r'\s*cell\s*\(\s*"?(\w+)', line):
                    cell = cells[match[1]] = {'file': path, 'pins': {}, 'ff': None}
                    pin = {}
                elif match := re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)', line):
                    pin = cell['pins'].setdefault(match[1], {})
                elif match := re.match(r'\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)', line):
                    cell['ff'] = [match[1], match[2], '']
                elif (match := re.match(r'\s*next_state\s*:\s*"([^"]*)"', line)) and cell['ff']:
                    cell['ff'][2] = match[1]
                elif match := re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)', line):
                    pin[match[1]] = match[2].strip()
    for cell in cells.values():
        cell['outputs'] = {name: pin.get('function', '') for name, pin in cell['pins'].items()
                           if pin.get('direction') == 'output'}
    return cells


def flop(cell, output):
    # the register holds what D held at the clock, and an output may carry it inverted
    stored, complement, next_state = cell['ff']
    function = cell['outputs'][output]
    if not re.fullmatch(r'!?\w+', next_state) or function.lstrip('!') not in (stored, complement):
        raise Failure(f'flop function {function} of next state {next_state} is not supported')
    return next_state.lstrip('!'), (next_state[0] == '!') ^ (function.lstrip('!') == complement) ^ (function[0] == '!')


def read_netlist(path, cells):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    if re.search(r'^\s*assign\b', body, re.M):
        raise Failure('assign statements in the netlist are not supported')
    instances, driver = [], {}
    for kind, name, pins in re.findall(r'^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        if kind not in cells:
            raise Failure(f'cell {kind} of {name} is in no liberty file')
        connections = {pin: [re.sub(r'\s+', '', net).lstrip('\\') for net in nets.strip(' {}\n').split(',')]
                       for pin, nets in re.findall(r'\.(\w+)\(([^()]*)\)', pins)}
        for pin in cells[kind]['outputs']:
            for net in connections.get(pin, []):
                driver[net] = (len(instances), pin)
        instances.append((kind, name.lstrip('\\').split('$')[0], connections))
    return instances, driver


def extract_cone(instances, driver, cells, stack):
    kept, sources, seen = set(), {}, set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            sources[net] = (net, False)
            continue
        index, pin = driver[net]
        kind, name, connections = instances[index]
        if cells[kind]['ff']:
            sources[net] = (name, flop(cells[kind], pin)[1])
        elif not cells[kind]['outputs'][pin]:
            raise Failure(f'a cone reaches {name}.{pin}, which has no function')
        else:
            kept.add(index)
            stack += [net for pin, nets in connections.items() if pin not in cells[kind]['outputs'] for net in nets]
    return kept, sources


def write_cone(path, instances, kept, sources, targets):
    names = sorted({name for name, _ in sources.values()})
    nets = {net for index in kept for nets in instances[index][2].values() for net in nets} | set(sources)
    wires = {net: f'n{number}' for number, net in enumerate(sorted(nets))}
    lines = [f'module netlist_cone(input [{len(names) - 1}:0] state, output [{len(targets) - 1}:0] next);']
    lines += [f'  wire {wire};' for wire in wires.values()]
    lines += [f"  assign {wires[net]} = {'~' * inverted}state[{names.index(name)}];"
              for net, (name, inverted) in sources.items()]
    for index in sorted(kept):
        kind, _, connections = instances[index]
        lines.append(f"  {kind} c{index} ({', '.join(f'.{pin}({wires[nets[0]]})' for pin, nets in connections.items())});")
    lines += [f'  assign next[{number}] = {wires[net]};' for number, (_, net) in enumerate(targets)]
    open(path, 'w').write('\n'.join(lines + ['endmodule', '']))
    return names


def write_wrapper(path, header, connections, lines=()):
    instance = ', '.join(f'.\\{name} ({signal})' for name, signal in connections)
    open(path, 'w').write('\n'.join([header, f'  rtl_top rtl ({instance});', *lines, 'endmodule', '']))


def yosys(work, stem, script, timeout):
    open(f'{work}/{stem}.ys', 'w').write('\n'.join(script) + '\n')
    try:
        run = subprocess.run(['yosys', '-q', '-l', f'{stem}.log', '-s', f'{stem}.ys'], cwd=work,
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f'yosys {stem} timed out after {timeout} s')
    if run.returncode:
        raise Failure(f'yosys {stem} failed, see {work}/{stem}.log')
    return open(f'{work}/{stem}.log').read()


def sections(log, signal=None):
    # a proof that timed out found neither answer
    found = re.findall(r'^STEP (\S+)\n(.*?)(?=^STEP |\Z)', log, re.S | re.M)
    if signal:
        return {label: model[1] for label, text in found if (model := re.search(rf'^\s+\\{signal}\s.*?([01]+)$', text, re.M))}
    return {label: 'equal' if 'SUCCESS!' in text else 'differs' if 'FAIL!' in text else 'undecided' for label, text in found}


def find_partners(work, dropped, known, support, inputs, timeout):
    # registers sit in classes assumed equal, each class's state tied to one value. a class splits where
    # random values or a counterexample give its members different next states, until the classes hold
    # by induction, so that their members stay equal once loaded, as synthesis assumed in merging them
    classes, universe, pending, values = [], set(), set(dropped), random.Random(1)
    instance = lambda name: name.rsplit('.', 1)[0]
    for _ in range(100):
        for prefix in sorted({instance(name) for name in pending}):
            vectors = {vector(name)[0] for name in pending if instance(name) == prefix}
            group = [name for name in sorted(pending | known - universe) if instance(name) == prefix
                     and (name in pending or vector(name)[0] in vectors or name in support)]
            classes.append(["1'b0", "1'b1"] + group)
            universe |= set(group)
        members = {name: number for number, name in enumerate(sorted(universe))}
        tie = {name: number for number, group in enumerate(classes) for name in group if "'" not in name}
        free = {name: number for number, name in enumerate(inputs + [f'tie{number}' for number in range(len(classes))])}
        def signal(name):
            group = classes[tie[register(name)]] if register(name) in tie else [name]
            constant = [other for other in group if "'" in other]
            return constant[0] if constant else f"free[{free[f'tie{tie[register(name)]}' if len(group) > 1 else name]}]"
        value = lambda name: name if "'" in name else f'next[{members[name]}]'
        agree = [' & '.join(f'({value(group[0])} == {value(other)})' for other in group[1:]) or "1'b1" for group in classes]
        write_wrapper(f'{work}/classes.v', f'module classes(input [{len(free) - 1}:0] free, output [{len(members) - 1}:0] '
                      f'next, output [{len(classes) - 1}:0] agree);', [(name, signal(name)) for name in inputs] +
                      [(port(name, 'd'), value(name)) for name in members],
                      [f'  assign agree[{number}] = {test};' for number, test in enumerate(agree)])
        script = ['read_rtlil rtl.il', 'select -set d ' + ' '.join(f"w:{port(name, 'd')}" for name in members),
                  'tee -q -o classes.txt select -list @d %ci* i:* %i', 'read_verilog classes.v',
                  'hierarchy -top classes', 'flatten', 'opt_clean -purge']
        samples = [f"sat -set free {len(free)}'b{''.join(values.choice('01') for _ in free)} -show next" for _ in range(SAMPLES)]
        models = sections(yosys(work, 'classes', script + [f'log STEP {number}\n{sample}' for number, sample in enumerate(samples)],
                                timeout), 'next')
        support |= {register(name) for name in re.findall(r'^[^/\s]+/(\S+)$', open(f'{work}/classes.txt').read(), re.M)
                   if re.search(r'\.q(\[\d+\])?$', name)}
        pending = {name for name in support if name not in known} - universe
        # refine only once the classes cover the whole support, as a free register splits true pairs
        if pending or refine(classes, members, [models[str(number)] for number in range(SAMPLES)]):
            continue
        log = yosys(work, 'induction', script + [f"log STEP proof\nsat -timeout {timeout} -prove agree {len(classes)}'b{'1' * len(classes)} -show next"], timeout)
        result = sections(log).get('proof', 'undecided')
        if result == 'equal':
            return {name: next((other for other in classes[tie[name]] if other != name and (other in known or "'" in other)), None)
                    for name in dropped}
        if result == 'undecided' or not refine(classes, members, [sections(log, 'next')['proof']]):
            raise Failure(f'the proof of the merged registers is {result}')
    raise Failure('the merged registers found no stable classes')


def refine(classes, members, models):
    count = len(classes)
    bits = lambda name: ''.join(name[-1] if "'" in name else model[-1 - members[name]] for model in models)
    for group in classes[:]:
        buckets = {}
        for name in group:
            buckets.setdefault(bits(name), []).append(name)
        classes.remove(group)
        classes += list(buckets.values())
    return len(classes) != count


def check(netlist, work, registers, timeout):
    os.makedirs(work, exist_ok=True)
    design = json.load(open(os.path.join(PROJECT, 'design.json')))
    libraries = sorted(glob.glob(f'{LIBRARY}/asap7sc7p5t_*_SS_*.lib*')) + [f'{LIBRARY}/{macro}.lib' for macro in design['macros']]
    if len(libraries) == len(design['macros']):
        raise Failure(f'no liberty files under {LIBRARY}')
    for path in libraries + [netlist]:
        if not os.path.isfile(path):
            raise Failure(f'{path} is missing')
    cells = read_liberty(libraries)

    # netlist cone, cut at the flops
    instances, driver = read_netlist(netlist, cells)
    flops = {name for kind, name, _ in instances if cells[kind]['ff']}
    targets = sorted(((name, connections[flop(cells[kind], next(iter(cells[kind]['outputs'])))[0]][0])
                      for kind, name, connections in instances if cells[kind]['ff'] and vector(name)[0] in registers),
                     key=lambda target: vector(target[0]))
    for name in set(registers) - {vector(target)[0] for target, _ in targets}:
        raise Failure(f'register {name} is not in the netlist')
    kept, sources = extract_cone(instances, driver, cells, [net for _, net in targets])
    names = write_cone(f'{work}/netlist_cone.v', instances, kept, sources, targets)

    # rtl next state, cut at its registers
    files = [os.path.join(PROJECT, path) for path in design['files']]
    includes = [f'-I{os.path.join(PROJECT, path)}' for path in design.get('inc', [])]
    yosys(work, 'rtl', [f'read_liberty -lib {path}' for path in libraries] + [
        f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {design['top']} {' '.join(includes + files)}",
        f"hierarchy -top {design['top']}", 'proc', 'flatten', 'memory_collect', 'memory_map', 'async2sync', 'dffunmap', 'expose -evert-dff t:$dff',
        'splitnets -ports', 'opt_clean', 'select -set targets ' + ' '.join(f"w:{port(name, 'd')}" for name, _ in targets),
        'select -set cone @targets %ci*', 'techmap @cone', 'opt_clean', 'tee -q -o support.txt select -list @targets %ci* i:* %i',
        'tee -q -o inputs.txt select -list i:*', 'tee -q -o outputs.txt select -list o:*',
        f"rename {design['top']} rtl_top", 'write_rtlil rtl.il'], timeout)
    support, inputs, outputs = [re.findall(r'^[^/\s]+/(\S+)$', open(f'{work}/{name}.txt').read(), re.M)
                                for name in ('support', 'inputs', 'outputs')]
    for name, _ in targets:
        if port(name, 'd') not in outputs:
            raise Failure(f'register {name} is not in the rtl')

    # merged registers
    # synthesis keeps one of two registers with equal next states and drops a register with a
    # constant one, so a dropped rtl register takes the register or constant proved equal to it
    dropped = [register(name) for name in support if re.search(r'\.q(\[\d+\])?$', name) and register(name) not in flops]
    known = {register(name) for name in outputs if re.search(r'\.d(\[\d+\])?$', name)} & flops
    around = {register(name) for name in support if re.search(r'\.q(\[\d+\])?$', name)}
    partners = find_partners(work, dropped, known, around, inputs, timeout) if dropped else {}
    runs = []
    for name in sorted(dropped, key=vector):
        (base, bit), partner = vector(name), partners[name] or 'free'
        other, index = vector(partner) if partner in known else (partner, bit)
        if runs and runs[-1][::3] == [base, other] and runs[-1][2] == bit - 1 and runs[-1][4] + bit - runs[-1][1] == index:
            runs[-1][2] = bit
        else:
            runs.append([base, bit, bit, other, index])
    for base, first, last, other, index in runs:
        span = lambda low: f'[{low + last - first}:{low}]' if last > first else f'[{low}]'
        print(f"merged {base}{span(first)} = {other}{span(index) if other in {vector(name)[0] for name in known} else ''}")

    # miter
    state = sorted(set(names) | {register(name) for name in support if not partners.get(register(name))})
    def signal(name):
        name = partners.get(name) or name
        return name if "'" in name else f'state[{state.index(name)}]'
    nets = ', '.join(signal(name) for name in reversed(names))
    write_wrapper(f'{work}/miter.v', f'module miter(input [{len(state) - 1}:0] state, output [{len(targets) - 1}:0] '
                  'rtl_next, net_next, differ);', [(name, signal(register(name))) for name in support] +
                  [(port(name, 'd'), f'rtl_next[{number}]') for number, (name, _) in enumerate(targets)],
                  [f'  netlist_cone net (.state({{{nets}}}), .next(net_next));', '  assign differ = rtl_next ^ net_next;'])
    script = [f'read_liberty -ignore_miss_func {path}' for path in sorted({cells[instances[index][0]]['file'] for index in kept})]
    script += ['read_rtlil rtl.il', 'read_verilog netlist_cone.v miter.v', 'hierarchy -top miter', 'flatten', 'opt_clean -purge']
    groups = {}
    for number, (name, _) in enumerate(targets):
        groups.setdefault(vector(name)[0], []).append(number)
    for name, bits in groups.items():
        script.append(f"log STEP {name}\nsat -timeout {timeout} -prove differ[{bits[-1]}:{bits[0]}] {len(bits)}'b0 -show differ")
    log = yosys(work, 'miter', script, timeout)
    outcome, reasons = sections(log), []
    for name, bits in groups.items():
        result = outcome.get(name, 'undecided')
        if result == 'differs':
            model = sections(log, 'differ')[name]
            result = 'differs in bits ' + ' '.join(str(vector(targets[bit][0])[1]) for bit in bits if model[-1 - bit] == '1')
        print(f'{name}  {len(bits)} bits  {result}')
        reasons += [f'{name} {result}'] * (result != 'equal')
    if reasons:
        raise Failure('; '.join(reasons))


def main():
    parser = argparse.ArgumentParser(description='prove the next state of netlist registers equal to the rtl')
    parser.add_argument('netlist', nargs='?', default=NETLIST)
    parser.add_argument('--work', default='build/register_cones')
    parser.add_argument('--registers', nargs='+', default=REGISTERS)
    parser.add_argument('--timeout', type=int, default=900, help='seconds for each yosys run and proof')
    arguments = parser.parse_args()
    try:
        check(arguments.netlist, os.path.abspath(arguments.work), arguments.registers, arguments.timeout)
    except Exception as error:
        print(f'CONES FAIL: {error}' if isinstance(error, Failure) else f'CONES FAIL: {type(error).__name__}: {error}')
        sys.exit(1)
    print('CONES PASS')


if __name__ == '__main__':
    main()
