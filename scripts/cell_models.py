#!/usr/bin/env python3
import argparse
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

GROUP_OPEN = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
GROUP_CLOSE = re.compile(r'\s*\}')
SIMPLE_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*(?:;|$)')
COMPLEX_ATTRIBUTE = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*;')
SKIPPED_GROUPS = {'timing', 'internal_power', 'leakage_power', 'pg_pin', 'lu_table_template',
                  'power_lut_template', 'operating_conditions', 'wire_load', 'output_current_template',
                  'normalized_driver_waveform', 'input_voltage', 'output_voltage', 'receiver_capacitance'}
CELL_ATTRIBUTES = {'clock_gating_integrated_cell', 'dont_use'}
PIN_ATTRIBUTES = {'direction', 'function', 'state_function', 'internal_node', 'clock'}
STATE_ATTRIBUTES = {'clocked_on', 'next_state', 'clear', 'preset', 'enable', 'data_in', 'table',
                    'clear_preset_var1', 'clear_preset_var2'}


def logical_lines(path):
    opener = gzip.open if path.suffix == '.gz' else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)
    return text.splitlines()


def parse_liberty(path, cells):
    stack = []
    cell = None
    for line in logical_lines(path):
        position = 0
        while position < len(line):
            rest = line[position:]
            if not rest.strip():
                break
            match = GROUP_OPEN.match(rest)
            if match:
                kind, arguments = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, arguments))
                if kind == 'cell' and len(stack) == 2:
                    cell = {'pins': {}, 'state': None, 'attributes': {}}
                    cells[arguments] = cell
                elif cell is not None and len(stack) == 3 and kind == 'pin':
                    cell['pins'][arguments] = {}
                elif cell is not None and len(stack) == 3 and kind in ('ff', 'latch', 'statetable'):
                    names = [name.strip().strip('"') for name in match.group(2).split(',')]
                    cell['state'] = {'kind': kind, 'names': names}
                position += match.end()
                continue
            match = GROUP_CLOSE.match(rest)
            if match:
                if not stack:
                    sys.exit(f'{path}: unbalanced brace before {line.strip()[:60]}')
                stack.pop()
                if len(stack) < 2:
                    cell = None
                position += match.end()
                continue
            match = SIMPLE_ATTRIBUTE.match(rest) or COMPLEX_ATTRIBUTE.match(rest)
            if not match:
                sys.exit(f'{path}: unparsed Liberty text: {rest.strip()[:60]}')
            name, value = match.group(1), match.group(2).strip().strip('"').strip()
            position += match.end()
            if cell is None or any(kind in SKIPPED_GROUPS for kind, _ in stack):
                continue
            if len(stack) == 2 and name in CELL_ATTRIBUTES:
                cell['attributes'][name] = value
            elif len(stack) == 3 and stack[-1][0] == 'pin' and name in PIN_ATTRIBUTES:
                cell['pins'][stack[-1][1]][name] = value
            elif len(stack) == 3 and stack[-1][0] in ('ff', 'latch', 'statetable') and name in STATE_ATTRIBUTES:
                cell['state'][name] = value
    if stack:
        sys.exit(f'{path}: {len(stack)} groups left open')


# liberty operators: ! and ' for not, * & and a space for and, + | for or, ^ for xor
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('constant', int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(('symbol', symbol))
    return tokens


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f'unparsed expression: {text}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in (('symbol', '+'), ('symbol', '|')):
            self.take()
            node = ('or', node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == ('symbol', '^'):
            self.take()
            node = ('xor', node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while True:
            kind, value = self.peek()
            if (kind, value) in (('symbol', '*'), ('symbol', '&')):
                self.take()
            elif not (kind in ('name', 'constant') or (kind, value) in (('symbol', '('), ('symbol', '!'))):
                return node
            node = ('and', node, self.parse_unary())

    def parse_unary(self):
        if self.peek() == ('symbol', '!'):
            self.take()
            node = ('not', self.parse_unary())
        else:
            node = self.parse_atom()
        while self.peek() == ('symbol', "'"):
            self.take()
            node = ('not', node)
        return node

    def parse_atom(self):
        kind, value = self.take()
        if kind == 'name':
            return ('name', value)
        if kind == 'constant':
            return ('constant', value)
        if (kind, value) == ('symbol', '('):
            node = self.parse_or()
            if self.take() != ('symbol', ')'):
                raise ValueError(f'unbalanced parenthesis: {self.text}')
            return node
        raise ValueError(f'unexpected {value!r} in {self.text}')

    def names(self, node=None):
        node = node or self.tree
        if node[0] == 'name':
            return {node[1]}
        if node[0] == 'constant':
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def verilog(self, node=None):
        node = node or self.tree
        if node[0] == 'name':
            return node[1]
        if node[0] == 'constant':
            return f"1'b{node[1]}"
        if node[0] == 'not':
            return f'~{self.verilog(node[1])}'
        operator = {'and': '&', 'or': '|', 'xor': '^'}[node[0]]
        return f'({self.verilog(node[1])} {operator} {self.verilog(node[2])})'

    def value(self, values, node=None):
        node = node or self.tree
        if node[0] == 'name':
            return values[node[1]]
        if node[0] == 'constant':
            return node[1]
        if node[0] == 'not':
            return 1 - self.value(values, node[1])
        left, right = self.value(values, node[1]), self.value(values, node[2])
        return {'and': left & right, 'or': left | right, 'xor': left ^ right}[node[0]]


def truth_table(expression, names):
    return [expression.value(dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names))]


def prime_implicants(count, ones, dont_cares):
    terms = {((1 << count) - 1, minterm) for minterm in ones | dont_cares}
    primes = set()
    while terms:
        merged, used = set(), set()
        for (mask, value), (other_mask, other_value) in itertools.combinations(sorted(terms), 2):
            difference = value ^ other_value
            if mask == other_mask and bin(difference).count('1') == 1:
                merged.add((mask & ~difference, value & ~difference))
                used |= {(mask, value), (other_mask, other_value)}
        primes |= terms - used
        terms = merged
    return sorted((mask, value) for mask, value in primes
                  if any(minterm & mask == value for minterm in ones))


def sum_of_products(inputs, ones, dont_cares=frozenset()):
    # every prime implicant, so that an unknown input that can't change the value leaves it known
    count = len(inputs)
    products = []
    for mask, value in prime_implicants(count, set(ones), set(dont_cares)):
        literals = []
        for index, pin in enumerate(inputs):
            bit = 1 << (count - 1 - index)
            if mask & bit:
                literals.append(pin if value & bit else f'~{pin}')
        products.append('(' + ' & '.join(literals) + ')' if literals else "1'b1")
    return ' | '.join(products) or "1'b0"


def statetable_latch(state, name):
    # a one-state table whose rows hold (N) or load a level becomes a latch
    inputs = state['names'][0].split()
    count = len(inputs)
    update, high = set(), set()
    for row in [row.strip() for row in state['table'].split(',') if row.strip()]:
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != count or fields[1] != ['-'] or len(fields[2]) != 1:
            raise ValueError(f'statetable row {row!r} of {name} is not a latch row')
        if fields[2][0] not in ('L', 'H', 'N'):
            raise ValueError(f'statetable row {row!r} of {name} has next state {fields[2][0]}')
        for minterm in range(1 << count):
            levels = ['H' if minterm >> (count - 1 - index) & 1 else 'L' for index in range(count)]
            if all(level in ('-', actual) for level, actual in zip(fields[0], levels)) and fields[2][0] != 'N':
                update.add(minterm)
                if fields[2][0] == 'H':
                    high.add(minterm)
    holding = set(range(1 << count)) - update
    return sum_of_products(inputs, update), sum_of_products(inputs, high, holding)


def describe(name, cell):
    pins = {pin: data for pin, data in cell['pins'].items() if data.get('direction') in ('input', 'output')}
    inputs = sorted(pin for pin, data in pins.items() if data['direction'] == 'input')
    outputs = sorted(pin for pin, data in pins.items() if data['direction'] == 'output')
    state = cell['state']
    body = []
    summary = {'inputs': inputs, 'outputs': outputs, 'kind': 'logic'}

    if state and state['kind'] in ('ff', 'latch'):
        true_name, false_name = state['names']
        body.append(f'  logic {true_name};')
        body.append(f'  logic {false_name};')
        body.append(f'  assign {false_name} = ~{true_name};')
        clear = Expression(state['clear']).verilog() if 'clear' in state else None
        preset = Expression(state['preset']).verilog() if 'preset' in state else None
        if clear:
            body.append(f'  logic clear;\n  assign clear = {clear};')
        if preset:
            body.append(f'  logic preset;\n  assign preset = {preset};')
        if state['kind'] == 'ff':
            next_state = Expression(state['next_state'])
            body.append(f'  logic clocked_on;\n  assign clocked_on = {Expression(state["clocked_on"]).verilog()};')
            events = ' or '.join(['posedge clocked_on'] + ['posedge clear'] * bool(clear) + ['posedge preset'] * bool(preset))
            body.append(f'  always_ff @({events}) begin')
            load = f'{true_name} <= {next_state.verilog()};'
            summary['kind'] = 'flip-flop'
            if {'SI', 'SE'} <= set(inputs):
                others = sorted(next_state.names() - {'SE', 'SI'})
                captured = {}
                for bits in itertools.product((0, 1), repeat=len(others)):
                    for scan_in in (0, 1):
                        values = dict(zip(others, bits), SE=1, SI=scan_in)
                        captured.setdefault(scan_in, set()).add(next_state.value(values))
                if all(len(levels) == 1 for levels in captured.values()) and captured[0] != captured[1]:
                    summary.update(kind='scan flip-flop', scan_in='SI', scan_enable='SE',
                                   capture_inverts=captured[1] == {0})
        else:
            load = f'{true_name} = {Expression(state["data_in"]).verilog()};'
            body.append('  always_latch begin')
            summary['kind'] = 'latch'
        operator = '<=' if state['kind'] == 'ff' else '='
        if clear and preset:
            body.append(f"    if (clear) {true_name} {operator} 1'b0;\n    else if (preset) {true_name} {operator} 1'b1;")
        elif clear:
            body.append(f"    if (clear) {true_name} {operator} 1'b0;")
        elif preset:
            body.append(f"    if (preset) {true_name} {operator} 1'b1;")
        prefix = '    else ' if clear or preset else '    '
        if state['kind'] == 'latch':
            body.append(f'{prefix}if ({Expression(state["enable"]).verilog()}) {load}')
        else:
            body.append(f'{prefix}{load}')
        body.append('  end')
        summary['state'] = [true_name, false_name]
    elif state and state['kind'] == 'statetable':
        internal = [pin for pin, data in cell['pins'].items() if data.get('direction') == 'internal']
        update, next_value = statetable_latch(state, name)
        node = state['names'][1].split()[0]
        body.append(f'  logic {node};')
        body.append('  always_latch begin')
        body.append(f'    if ({update}) {node} = {next_value};')
        body.append('  end')
        summary['kind'] = 'clock gate' if cell['attributes'].get('clock_gating_integrated_cell') else 'latch'
        summary['state'] = [node] + [pin for pin in internal if pin != node]

    for pin in outputs:
        text = pins[pin].get('function') or pins[pin].get('state_function')
        if not text:
            raise ValueError(f'output {pin} of {name} has no function')
        expression = Expression(text)
        body.append(f'  assign {pin} = {expression.verilog()};')
        if not state and len(outputs) == 1:
            used = sorted(expression.names())
            table = truth_table(expression, used)
            if not used:
                summary['kind'] = 'tie'
            elif len(used) == 1 and table == [0, 1]:
                summary.update(kind='buffer', input=used[0])
            elif len(used) == 1 and table == [1, 0]:
                summary.update(kind='inverter', input=used[0])
        elif state and summary['kind'] == 'scan flip-flop':
            if expression.tree == ('name', summary['state'][0]):
                summary.update(output=pin, output_inverts=False)
            elif expression.tree == ('name', summary['state'][1]):
                summary.update(output=pin, output_inverts=True)

    ports = [f'  input  logic {pin}' for pin in inputs] + [f'  output logic {pin}' for pin in outputs]
    text = f'module {name} (\n' + ',\n'.join(ports) + '\n);\n\n' + '\n'.join(body) + '\n\nendmodule\n'
    if summary['kind'] == 'scan flip-flop' and 'output' not in summary:
        summary['kind'] = 'flip-flop'
    return text, summary


def main():
    parser = argparse.ArgumentParser(description='zero-delay cell models from Liberty functions')
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--physical', default='', help='cells without logic, given empty models (names separated by spaces)')
    parser.add_argument('libs', nargs='+', type=Path)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.libs:
        parse_liberty(path, cells)
    arguments.out.mkdir(parents=True, exist_ok=True)
    summaries = {}
    skipped = []
    for name in sorted(cells):
        try:
            text, summary = describe(name, cells[name])
        except ValueError as error:
            skipped.append(f'{name} ({error})')
            continue
        (arguments.out / f'{name}.sv').write_text(text)
        summaries[name] = summary
    for name in arguments.physical.split():
        if name not in summaries:
            (arguments.out / f'{name}.sv').write_text(f'module {name} ();\nendmodule\n')
            summaries[name] = {'inputs': [], 'outputs': [], 'kind': 'physical'}
    (arguments.out / 'cells.json').write_text(json.dumps(summaries, indent=1, sort_keys=True))
    kinds = {}
    for summary in summaries.values():
        kinds[summary['kind']] = kinds.get(summary['kind'], 0) + 1
    print(f'cell models: {len(summaries)} in {arguments.out} ('
          + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) + ')')
    for line in skipped:
        print(f'cell models: no model for {line}')


if __name__ == '__main__':
    main()
