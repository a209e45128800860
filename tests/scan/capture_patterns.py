#!/usr/bin/env python3
"""Loaded states for the scan capture test.

    python3 tests/scan/capture_patterns.py LIBERTY NETLIST MAP PATTERNS [--seed N] [--limit N]
        [--first FILE] [--check-list] [--solver COMMAND]

MAP is the flop map of tests/scan/capture_inputs.tcl, PATTERNS the file for
tests/scan/tb_scan_capture.sv, and FILE gets the first pattern in which
each compared flop captures 1 and 0 (-1 for none). --check-list proves the
map's rules and makes no pattern. COMMAND starts an SMT-LIB solver that
reads from its standard input (z3 -in -smt2 by default). Exit 1 means a rule does not hold or a
value is missed (the patterns are still written), exit 2 a fault.
"""
import argparse
import random
import re
import subprocess
import sys
import time

CAPTURE_CONSTANTS = {'clk_pll': 0, 'clk_ref': 0, 'clk_rx': 0, 'clk_scan': 0, 'rst_n': 1, 'rx_rst_n': 1,
                     'scan_mode': 1, 'scan_en': 0}
FUNCTIONAL_INPUTS = [('pll_sel', 1), ('rx_i', 8), ('rx_q', 8), ('cmd_valid', 1), ('cmd_data', 32), ('res_ready', 1)]
# outputs compared before each capture (pll_ack comes from the clock mux)
COMPARED_OUTPUTS = ['cmd_ready', 'res_valid', 'pc_strobe', 'pc_bit'] + ['res_data[%d]' % k for k in range(32)]
RULES = ('both', 'never0', 'never1', 'never', 'notboth', 'unknown')
RANDOM_BATCHES = 4
RANDOM_WIDTH = 1024
REROLLS = 64
# targets that random loads reach this often are left to the random bits at first
EASY = RANDOM_BATCHES * RANDOM_WIDTH // 10
# solver calls between two three-valued checks of the fixed bits
RECHECK = 100


def fail(message):
    print('FAIL capture patterns: ' + message)
    sys.exit(2)


# liberty functions

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        end = match.end()
        while depth:
            opening = text.find('{', end)
            closing = text.find('}', end)
            if opening != -1 and opening < closing:
                depth += 1
                end = opening + 1
            else:
                depth -= 1
                end = closing + 1
        body = text[match.end():end]
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            group = body[pin.end():].split('pin (')[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)', group)
            pins[pin.group(1)] = direction.group(1) if direction else None
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
            if function:
                functions[pin.group(1)] = function.group(1)
        cells[match.group(1)] = (pins, functions)
    return cells


def parse_function(expression):
    """('v', pin), ('c', 0|1), ('not', a), ('and'|'or'|'xor', a, b)"""
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == '(':
            node = disjunction()
            if take() != ')':
                fail('cannot parse function ' + expression)
        elif token == '!':
            node = ('not', primary())
        elif token in ('0', '1'):
            node = ('c', int(token))
        else:
            node = ('v', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    node = disjunction()
    if position != len(items):
        fail('cannot parse function ' + expression)
    return node


# netlist

def unescaped(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    ports = {}
    instances = []
    for statement in open(path).read().split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('wire', 'module', 'endmodule')):
            continue
        port = re.match(r'(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$', statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            continue
        cell = re.match(r'(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not cell:
            fail('cannot read the statement "%s" of %s' % (statement[:80], path))
        pins = {pin: unescaped(net.strip())
                for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', cell.group(3)) if net.strip()}
        instances.append((cell.group(1), unescaped(cell.group(2)), pins))
    return ports, instances


class Capture:
    """The netlist in capture, evaluated in two bit planes (known 1, known 0), one pattern a bit.

    This is one capture as the reference bench sees it: the chain flops hold
    the load, the SRAM outputs, the lockup latches and the flops on no chain
    are unknown, and a flop takes D on the clk_scan edge only if its clock
    gate's latch, open while clk_scan was low, holds 1.
    """

    def __init__(self, liberty, netlist):
        self.library = liberty_cells(liberty)
        self.ports, instances = read_netlist(netlist)
        self.net = {}
        self.flops = {}
        self.gates = {}
        self.combinational = {}
        self.ties = []
        for cell, name, pins in instances:
            if not pins:
                continue
            for net in pins.values():
                self.net.setdefault(net, len(self.net))
            if cell.startswith(('sg13g2_sdf', 'sg13g2_df')):
                self.flops[name] = pins
            elif cell.startswith('sg13g2_slgcp'):
                self.gates[name] = pins
            elif cell in ('sg13g2_tielo', 'sg13g2_tiehi'):
                self.ties.append((self.net[pins['L_LO' if cell == 'sg13g2_tielo' else 'L_HI']], cell == 'sg13g2_tiehi'))
            elif cell.startswith(('RM_IHPSG13', 'sg13g2_dll')):
                # SRAMs and lockup latches: their outputs stay unknown
                pass
            elif cell in self.library:
                self.combinational[name] = (cell, pins)
            else:
                fail('no function for cell %s (%s)' % (cell, name))
        for port in self.ports:
            self.net.setdefault(port, len(self.net))

        # cells in evaluation order, the clock gates among them
        driver = {}
        inputs = {}
        for name, (cell, pins) in self.combinational.items():
            directions = self.library[cell][0]
            inputs[name] = [net for pin, net in pins.items() if directions.get(pin) == 'input']
            for pin, net in pins.items():
                if directions.get(pin) == 'output':
                    driver[net] = name
        for name, pins in self.gates.items():
            inputs[name] = [pins['CLK'], pins['GATE'], pins['SCE']]
            driver[pins['GCLK']] = name
        self.driver = driver
        waiting = {}
        users = {}
        for name, nets in inputs.items():
            waiting[name] = 0
            for net in nets:
                if net in driver:
                    waiting[name] += 1
                    users.setdefault(driver[net], []).append(name)
        ready = sorted(name for name, count in waiting.items() if count == 0)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(inputs):
            fail('%d cells sit on a combinational loop' % (len(inputs) - len(self.order)))
        self.trees = {}
        namespace = {}
        exec(compile(self.source(), 'capture', 'exec'), namespace)
        self.evaluate = namespace['evaluate']

    def tree(self, cell, pin):
        if (cell, pin) not in self.trees:
            self.trees[cell, pin] = parse_function(self.library[cell][1][pin])
        return self.trees[cell, pin]

    def outputs(self, cell, pins):
        return [(pin, net) for pin, net in pins.items() if pin in self.library[cell][1]]

    def source(self):
        """evaluate(o, z, m, phase, lo, lz): lo and lz hold the gates' latches, set in phase 0."""
        lines = ['def evaluate(o, z, m, phase, lo, lz):']
        self.gate_slot = {}
        for name in self.order:
            if name in self.gates:
                pins = self.gates[name]
                slot = self.gate_slot.setdefault(name, len(self.gate_slot))
                clock, enable, test, out = (self.net[pins[pin]] for pin in ('CLK', 'GATE', 'SCE', 'GCLK'))
                lines.append(' if phase == 0:')
                lines.append('  lo[%d] = (o[%d] | o[%d]) & z[%d]' % (slot, enable, test, clock))
                lines.append('  lz[%d] = z[%d] & z[%d] & z[%d]' % (slot, enable, test, clock))
                lines.append(' o[%d] = o[%d] & lo[%d]; z[%d] = z[%d] | lz[%d]' % (out, clock, slot, out, clock, slot))
                continue
            cell, pins = self.combinational[name]
            for pin, net in self.outputs(cell, pins):
                one, zero = self.planes(self.tree(cell, pin), pins)
                lines.append(' o[%d] = %s; z[%d] = %s' % (self.net[net], one, self.net[net], zero))
        return '\n'.join(lines) + '\n'

    def planes(self, node, pins):
        kind = node[0]
        if kind == 'v':
            index = self.net[pins[node[1]]]
            return 'o[%d]' % index, 'z[%d]' % index
        if kind == 'c':
            return ('m', '0') if node[1] else ('0', 'm')
        if kind == 'not':
            one, zero = self.planes(node[1], pins)
            return zero, one
        a1, a0 = self.planes(node[1], pins)
        b1, b0 = self.planes(node[2], pins)
        if kind == 'and':
            return '(%s & %s)' % (a1, b1), '(%s | %s)' % (a0, b0)
        if kind == 'or':
            return '(%s | %s)' % (a1, b1), '(%s & %s)' % (a0, b0)
        return '((%s & %s) | (%s & %s))' % (a1, b0, a0, b1), '((%s & %s) | (%s & %s))' % (a1, b1, a0, b0)

    def planes_of(self, width, inputs, loads):
        """Bit planes before the capture edge: inputs and loads map a net to its bits, the rest unknown."""
        mask = (1 << width) - 1
        one = [0] * len(self.net)
        zero = [0] * len(self.net)
        for port, value in CAPTURE_CONSTANTS.items():
            if value:
                one[self.net[port]] = mask
            else:
                zero[self.net[port]] = mask
        for index, high in self.ties:
            if high:
                one[index] = mask
            else:
                zero[index] = mask
        for values in (inputs, loads):
            for index, bits in values.items():
                one[index] = bits
                zero[index] = mask ^ bits
        return one, zero, mask

    def capture(self, one, zero, mask):
        """Next state of every flop as (known 1, known 0), with the planes before the edge."""
        slots = len(self.gates)
        latch_one = [0] * slots
        latch_zero = [0] * slots
        self.evaluate(one, zero, mask, 0, latch_one, latch_zero)
        after_one = one[:]
        after_zero = zero[:]
        clock = self.net['clk_scan']
        after_one[clock] = mask
        after_zero[clock] = 0
        self.evaluate(after_one, after_zero, mask, 1, latch_one, latch_zero)
        result = {}
        for name, pins in self.flops.items():
            if 'Q' not in pins:
                continue
            q = self.net[pins['Q']]
            c = self.net[pins['CLK']]
            d = self.net[pins['D']]
            r = self.net[pins['RESET_B']]
            rising = zero[c] & after_one[c]
            still = (zero[c] & after_zero[c]) | (one[c] & after_one[c])
            if 'SCE' in pins:
                e = self.net[pins['SCE']]
                s = self.net[pins['SCD']]
                next_one = (one[e] & one[s]) | (zero[e] & one[d]) | (one[s] & one[d])
                next_zero = (one[e] & zero[s]) | (zero[e] & zero[d]) | (zero[s] & zero[d])
            else:
                next_one, next_zero = one[d], zero[d]
            new_one = ((rising & next_one) | (still & one[q]) | (next_one & one[q])) & one[r]
            new_zero = ((rising & next_zero) | (still & zero[q]) | (next_zero & zero[q])) & one[r] | zero[r]
            result[name] = (new_one, new_zero)
        return result


class Solver:
    """The capture's logic for an interactive SMT solver, a query over the fan-in cones of its literals."""

    def __init__(self, model, one, zero, command):
        self.model = model
        self.constant = {index: bool(one[index]) for index in range(len(one)) if one[index] or zero[index]}
        self.definition = {}
        self.fanin = {}
        for name in model.order:
            if name in model.gates:
                continue
            cell, pins = model.combinational[name]
            for pin, net in model.outputs(cell, pins):
                index = model.net[net]
                if index not in self.constant:
                    self.definition[index] = self.term(model.tree(cell, pin), pins)
                    self.fanin[index] = [int(k) for k in re.findall(r'n(\d+)', self.definition[index])]
        self.cones = {}
        try:
            self.process = subprocess.Popen(command.split(), stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        except OSError as error:
            fail('cannot start the solver %s: %s' % (command, error))
        self.send('(set-option :produce-models true)')

    def term(self, node, pins):
        kind = node[0]
        if kind == 'v':
            index = self.model.net[pins[node[1]]]
            if index in self.constant:
                return 'true' if self.constant[index] else 'false'
            return 'n%d' % index
        if kind == 'c':
            return 'true' if node[1] else 'false'
        if kind == 'not':
            return '(not %s)' % self.term(node[1], pins)
        return '(%s %s %s)' % (kind, self.term(node[1], pins), self.term(node[2], pins))

    def cone(self, index):
        """Nets of the fan-in cone of a net, and the sources among them."""
        if index not in self.cones:
            seen = set()
            stack = [index]
            while stack:
                net = stack.pop()
                if net not in seen and net not in self.constant:
                    seen.add(net)
                    stack.extend(self.fanin.get(net, ()))
            self.cones[index] = (seen, sorted(net for net in seen if net not in self.definition))
        return self.cones[index]

    def send(self, text):
        self.process.stdin.write(text + '\n')
        self.process.stdin.flush()

    def answer(self):
        line = self.process.stdout.readline()
        if not line:
            fail('the solver stopped')
        return line.strip()

    def solve(self, literals, fixed):
        """A model of the sources of the literals' cones, or None, under the fixed source values."""
        terms = []
        nets = set()
        for index, value in literals:
            if index in self.constant:
                if self.constant[index] != value:
                    return None
                continue
            terms.append('n%d' % index if value else '(not n%d)' % index)
            nets |= self.cone(index)[0]
        sources = sorted(set().union(*[self.cone(index)[1] for index, value in literals if index not in self.constant]))
        lines = ['(push 1)']
        lines += ['(declare-const n%d Bool)' % net for net in nets]
        lines += ['(assert (= n%d %s))' % (net, self.definition[net]) for net in nets if net in self.definition]
        terms += ['n%d' % net if fixed[net] else '(not n%d)' % net for net in sources if net in fixed]
        lines.append('(check-sat-assuming (%s))' % ' '.join(terms))
        self.send('\n'.join(lines))
        result = self.answer()
        if result == 'unsat':
            self.send('(pop 1)')
            return None
        if result != 'sat':
            fail('the solver answered ' + result)
        if not sources:
            self.send('(pop 1)')
            return {}
        self.send('(get-value (%s))' % ' '.join('n%d' % net for net in sources))
        text = ''
        while True:
            text += self.answer() + ' '
            if text.count('(') <= text.count(')'):
                break
        self.send('(pop 1)')
        return {int(net): value == 'true' for net, value in re.findall(r'\(n(\d+) (true|false)\)', text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('netlist')
    parser.add_argument('map')
    parser.add_argument('patterns')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--limit', type=int, default=200)
    parser.add_argument('--first')
    parser.add_argument('--check-list', action='store_true')
    parser.add_argument('--solver', default='z3 -in -smt2')
    arguments = parser.parse_args()
    start = time.time()

    model = Capture(arguments.liberty, arguments.netlist)
    for port in list(CAPTURE_CONSTANTS) + ['scan_in[0]'] + COMPARED_OUTPUTS:
        if port not in model.ports:
            fail('the netlist has no port ' + port)

    # chain flops by the map
    chains = {}
    rule = {}
    for number, line in enumerate(open(arguments.map), 1):
        fields = line.split()
        if len(fields) != 4 or fields[2] not in RULES:
            fail('%s line %d cannot be read' % (arguments.map, number))
        chain, position, flop_rule, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if name not in model.flops or position != len(chains.setdefault(chain, [])):
            fail('%s line %d: %s is no flop of the netlist, or out of order' % (arguments.map, number, name))
        chains[chain].append(name)
        rule[name] = flop_rule
    load_net = {name: model.net[model.flops[name]['Q']] for names in chains.values() for name in names}
    input_net = {}
    for port, width in FUNCTIONAL_INPUTS:
        for bit in range(width):
            input_net['%s[%d]' % (port, bit) if width > 1 else port] = None
    for port in input_net:
        if port not in model.ports:
            fail('the netlist has no input ' + port)
        input_net[port] = model.net[port]
    sources = set(load_net.values()) | set(input_net.values())
    input_values = set(input_net.values())
    compared = [name for names in chains.values() for name in names if rule[name] != 'unknown']

    # constants of capture: every load and input unknown
    one, zero, mask = model.planes_of(1, {}, {})
    model.capture(one, zero, mask)
    for name, pins in model.gates.items():
        if not zero[model.net[pins['SCE']]]:
            fail('the test enable of clock gate %s is not 0 in capture' % name)
    constant_one, constant_zero = one, zero
    gate_of = {}
    for name in compared:
        pins = model.flops[name]
        if not one[model.net[pins['RESET_B']]]:
            fail('the reset of %s is not released in capture' % name)
        net = pins['CLK']
        while net in model.driver:
            driver = model.driver[net]
            if driver in model.gates:
                gate_of[name] = driver
                break
            cell, cell_pins = model.combinational[driver]
            if not cell.startswith(('sg13g2_buf', 'sg13g2_dlygate', 'sg13g2_inv')):
                break
            net = cell_pins['A']

    # targets: the values each flop must take, and those it must not
    wanted = []
    forbidden = set()
    for name in compared:
        for value in (1, 0):
            never = rule[name] == 'never' or rule[name] == 'never%d' % value
            if rule[name] in ('both', 'never0', 'never1') and not never:
                wanted.append((name, value))
            if never:
                forbidden.add((name, value))

    def literals(name, value):
        pins = model.flops[name]
        result = [(model.net[pins['Q']], not value), (model.net[pins['D']], bool(value))]
        if name in gate_of:
            result.append((model.net[model.gates[gate_of[name]]['GATE']], True))
        return result

    def covered_by(width, inputs, loads):
        """(name, value) -> bits of the patterns in which the flop captured the value; and the bad bits."""
        one, zero, mask = model.planes_of(width, inputs, loads)
        state = model.capture(one, zero, mask)
        result = {}
        unknown = 0
        for name in compared:
            new_one, new_zero = state[name]
            loaded = loads[load_net[name]]
            result[name, 1] = new_one & ~loaded & mask
            result[name, 0] = new_zero & loaded
            unknown |= mask & ~(new_one | new_zero)
        for port in COMPARED_OUTPUTS:
            index = model.net[port]
            unknown |= mask & ~(one[index] | zero[index])
        return result, unknown

    # how often random loads reach each target
    hits = {}
    generator = random.Random('random loads %d' % arguments.seed)
    for batch in range(RANDOM_BATCHES):
        loads = {net: generator.getrandbits(RANDOM_WIDTH) for net in load_net.values()}
        inputs = {net: generator.getrandbits(RANDOM_WIDTH) for net in input_net.values()}
        result, unknown = covered_by(RANDOM_WIDTH, inputs, loads)
        for target in wanted:
            hits[target] = hits.get(target, 0) + bin(result[target] & ~unknown).count('1')

    # the solver for the rest, and a proof for each target it cannot reach
    solver = Solver(model, constant_one, constant_zero, arguments.solver)
    errors = []
    impossible = set()
    for name, value in wanted:
        if not hits[name, value] and solver.solve(literals(name, value), {}) is None:
            impossible.add((name, value))
            errors.append('%s cannot capture %d (no load gives Q %d, D %d%s), and the list does not say so'
                          % (name, value, 1 - value, value, ' and its clock gate on' if name in gate_of else ''))
    for name, value in sorted(forbidden):
        if solver.solve(literals(name, value), {}) is not None:
            errors.append('%s is listed as never capturing %d, but a load lets it' % (name, value))
    reachable = [target for target in wanted if target not in impossible]
    if arguments.check_list:
        for error in errors:
            print('ERROR: ' + error)
        print('capture patterns: the rules of %d listed flops checked, %d errors'
              % (sum(1 for name in compared if rule[name] != 'both'), len(errors)))
        sys.exit(1 if errors else 0)
    print('capture patterns: %d compared flops, %d values to capture, %d reached by %d random loads, %.0f s'
          % (len(compared), len(wanted), sum(1 for t in wanted if hits[t]), RANDOM_BATCHES * RANDOM_WIDTH,
             time.time() - start))

    # Each pattern gives the solver as many open targets as fit with the
    # bits that its earlier targets fixed, the rarely reached and the long
    # waiting first, and fills the rest from its own seed. What a pattern
    # gives is taken from the three-valued evaluation, not from the solver.
    captured = set()
    single = {}
    age = {}
    patterns = []
    while len(patterns) < arguments.limit:
        open_targets = [target for target in reachable if target not in captured]
        if not open_targets:
            break
        number = len(patterns)
        generator = random.Random('pattern %d seed %d' % (number, arguments.seed))
        generator.shuffle(open_targets)
        open_targets.sort(key=lambda target: min(hits[target], 200) - 50 * age.get(target, 0))
        fixed = {}
        placed = 0
        known = None
        for name, value in open_targets:
            if hits[name, value] > EASY and age.get((name, value), 0) < 2:
                continue
            # The fixed bits alone, in three values, rule out many targets
            # before the solver sees them.
            if known is None or calls >= RECHECK:
                bits = {net: int(bit) for net, bit in fixed.items()}
                known = model.planes_of(1, {net: bit for net, bit in bits.items() if net in input_values},
                                        {net: bit for net, bit in bits.items() if net not in input_values})
                model.evaluate(known[0], known[1], 1, 0, [0] * len(model.gates), [0] * len(model.gates))
                calls = 0
            target_literals = literals(name, value)
            if any((known[1] if bit else known[0])[net] for net, bit in target_literals):
                continue
            calls += 1
            values = solver.solve(target_literals, fixed)
            if values is not None:
                fixed.update({net: bit for net, bit in values.items() if net in sources})
                placed += 1
        for attempt in range(REROLLS):
            loads = {net: int(fixed[net]) if net in fixed else generator.getrandbits(1) for net in load_net.values()}
            inputs = {net: int(fixed[net]) if net in fixed else generator.getrandbits(1) for net in input_net.values()}
            result, unknown = covered_by(1, inputs, loads)
            clash = [name for name in compared if rule[name] == 'notboth' and
                     any(result[name, value] and single.get(name) == 1 - value for value in (0, 1))]
            if not unknown and not clash:
                break
        else:
            fail('pattern %d leaves a compared flop or output unknown, or gives a flop listed as taking one value'
                 ' the other one too' % number)
        new = [target for target, bits in result.items() if bits and target not in captured]
        if not new:
            break
        for name, value in new:
            if rule[name] == 'notboth':
                single[name] = value
        captured.update(new)
        for target in open_targets:
            if target not in captured:
                age[target] = age.get(target, 0) + 1
        patterns.append((inputs, loads))
        print('pattern %d: %d targets placed, %d new values, %d values open, %.0f s'
              % (number, placed, len(new), len([t for t in reachable if t not in captured]), time.time() - start))

    def evaluate_patterns(patterns):
        width = len(patterns)
        inputs = {net: sum(pattern[0][net] << k for k, pattern in enumerate(patterns)) for net in input_values}
        loads = {net: sum(pattern[1][net] << k for k, pattern in enumerate(patterns)) for net in load_net.values()}
        return covered_by(width, inputs, loads)

    # what the patterns give, as the bench will see it
    result, unknown = evaluate_patterns(patterns)
    first = {target: (bits & -bits).bit_length() - 1 for target, bits in result.items() if bits}
    for target in sorted(forbidden):
        if result[target]:
            errors.append('%s captured %d in pattern %d, which the list rules out' % (target[0], target[1], first[target]))
    for name in compared:
        if rule[name] == 'notboth' and result[name, 0] and result[name, 1]:
            errors.append('%s captured both values, which the list rules out' % name)
    if unknown:
        errors.append('a pattern leaves a compared flop or output unknown')
    captured = {target for target, bits in result.items() if bits}

    # the file for the bench
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    with open(arguments.patterns, 'w') as out:
        out.write('patterns %d chains %d\n' % (len(patterns), len(lengths)))
        out.write('lengths %s\n' % ' '.join(str(length) for length in lengths))
        for number, (inputs, loads) in enumerate(patterns):
            words = []
            for port, width in FUNCTIONAL_INPUTS:
                bits = [inputs[input_net['%s[%d]' % (port, bit) if width > 1 else port]] for bit in range(width)]
                words.append('%x' % sum(bit << k for k, bit in enumerate(bits)))
            out.write('pattern %d %s\n' % (number, ' '.join(words)))
            for chain in sorted(chains):
                out.write('chain %d %s\n' % (chain, ''.join(str(loads[load_net[name]]) for name in chains[chain])))

    if arguments.first:
        with open(arguments.first, 'w') as out:
            for name in compared:
                out.write('%s %d %d\n' % (name, first.get((name, 1), -1), first.get((name, 0), -1)))

    missed = [target for target in wanted if target not in captured]
    both = sum(1 for name in compared if (name, 0) in captured and (name, 1) in captured)
    print('capture patterns: %d patterns, %d of %d compared flops capture 0 and 1 in the model, %d values missed,'
          ' %.0f s' % (len(patterns), both, len(compared), len(missed), time.time() - start))
    for name, value in missed[:40]:
        print('capture patterns: %s does not capture %d in the model' % (name, value))
    for error in errors:
        print('ERROR: ' + error)
    if errors or missed:
        sys.exit(1)


if __name__ == '__main__':
    main()
