#!/usr/bin/env python3
import argparse
import glob
import hashlib
import heapq
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# Probability of a one at each source in each simulation round, so that wide AND and OR
# terms are exercised and do not all read as constants
BIASES = (0.5, 0.125, 0.875, 0.5)

BUFFER_PREFIXES = ('BUFx', 'HB1x', 'HB2x', 'HB3x', 'HB4x')

# Largest difference, in vectors, between a database net and a new net that may replace it
NEAR_BITS = 24

# Vectors from ABC's counterexamples, appended to the random ones: source key -> bit
EXTRA = []
BASE_BITS = WIDTH * len(BIASES)
FULL = (1 << BASE_BITS) - 1


def add_vectors(vectors):
    global FULL
    EXTRA.extend(vectors)
    FULL = (1 << (BASE_BITS + len(EXTRA))) - 1


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}             # name -> (master, {pin: [net, ...] LSB first})
        self.aliases = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ('module', 'endmodule', 'wire', 'reg', 'supply0', 'supply1'):
                if keyword == 'endmodule' and len(words) > 1:
                    statement = words[1].strip()
                    words = statement.split(None, 1)
                    keyword = words[0]
                else:
                    continue
            if keyword in ('input', 'output', 'inout'):
                self.ports(keyword, words[1])
            elif keyword == 'assign':
                left, right = words[1].split('=', 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                self.instance(statement)

    def ports(self, direction, text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text, re.S)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [name.strip() for name in match.group(3).split(',')]
            bits = ['%s[%d]' % (net_name(name), bit)
                    for name in names for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [net_name(name) for name in text.split(',')]
        (self.inputs if direction == 'input' else self.outputs).extend(bits)

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError('%s: cannot read statement %r' % (self.path, statement[:120]))
        master, name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith('{'):
                parts = [part for part in expression[1:-1].split(',') if part.strip()]
                pins[pin] = [net_name(part) for part in reversed(parts)]
            else:
                pins[pin] = [net_name(expression)]
        self.cells[net_name(name)] = (master, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:]
    return text.strip()


# CELL FUNCTIONS
def read_functions(liberty_dir):
    functions = {}
    for path in sorted(glob.glob(os.path.join(liberty_dir, 'asap7sc7p5t_*_SS_*.lib'))):
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b1\b', 'MASK', text)
    text = re.sub(r'\b0\b', '0', text)
    return compile(text, function, 'eval')


def kind_of(master):
    if master.startswith(('DFFHQN', 'SDFH', 'DFFHQ')):
        return 'flop'
    if master.startswith('ICG'):
        return 'gate'
    if master.startswith(('DLL', 'DHL')):
        return 'latch'
    if master.startswith('fakeram'):
        return 'macro'
    return 'logic'


OUTPUT_PINS = {'flop': ('QN', 'Q'), 'gate': ('GCLK',), 'latch': ('Q', 'QN'),
               'macro': ('rd_out',)}


# SIMULATION
def source_value(key, round_index):
    digest = hashlib.sha256(('%s/%d' % (key, round_index)).encode()).digest()
    seed = int.from_bytes(digest[:8], 'little')
    generator = __import__('random').Random(seed)
    bias = BIASES[round_index] if round_index < len(BIASES) else 0.5
    value = generator.getrandbits(WIDTH)
    if bias == 0.125:
        value &= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    elif bias == 0.875:
        value |= generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
    return value


class Model:
    """Combinational view of a netlist: sources, drivers, signatures and endpoints."""

    def __init__(self, netlist, functions, forced=None):
        self.netlist = netlist
        self.functions = functions
        self.forced = forced or {}
        self.driver = {}            # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.source = {}            # net -> source key and inversion
        for name, (master, pins) in netlist.cells.items():
            kind = kind_of(master)
            if kind == 'logic' and master not in functions:
                raise ValueError('%s: no Liberty function for %s' % (netlist.path, master))
            for pin, nets in pins.items():
                outputs = OUTPUT_PINS.get(kind) or tuple(functions.get(master, {}))
                for bit, net in enumerate(nets):
                    net = netlist.resolve(net)
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                        if kind == 'flop':
                            self.source[net] = ('reg:' + name, pin == 'QN')
                        elif kind == 'gate':
                            self.source[net] = ('clock:' + name, False)
                        elif kind == 'latch':
                            self.source[net] = ('latch:' + name, pin == 'QN')
                        elif kind == 'macro':
                            self.source[net] = ('macro:%s/%s[%d]' % (name, pin, bit), False)
                    else:
                        self.loads[net].append((name, pin, bit))
        for port in netlist.inputs:
            self.source[netlist.resolve(port)] = ('port:' + port, False)
        self.values = {}

    def walk(self, net, memo, leaf, node):
        """Post-order value of a net from its sources, memoized: leaf(net) at a source,
        node(cell, pin, {input pin: value}) at a gate."""
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.source or current not in self.driver:
                memo[current] = leaf(current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {}
            pending = []
            for input_pin, nets in pins.items():
                if input_pin == pin or input_pin in self.functions[master]:
                    continue
                input_net = self.netlist.resolve(nets[0])
                if input_net in memo:
                    inputs[input_pin] = memo[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = node(cell, pin, inputs)
            stack.pop()
        return memo[net]

    def source_signature(self, net):
        key, inverted = self.source.get(net, ('undriven:' + net, False))
        if key.startswith('undriven:'):
            return 0
        value = 0
        for index in range(len(BIASES)):
            value |= source_value(key, index) << (index * WIDTH)
        if EXTRA:
            filler = source_value(key, len(BIASES)) if len(EXTRA) <= WIDTH else 0
            for index, vector in enumerate(EXTRA):
                value |= vector.get(key, (filler >> index) & 1) << (BASE_BITS + index)
        value = self.forced.get(key, value)
        return value ^ (FULL if inverted else 0)

    def gate_signature(self, cell, pin, inputs):
        master = self.netlist.cells[cell][0]
        inputs['MASK'] = FULL
        return eval(self.functions[master][pin], {}, inputs) & FULL

    def signature(self, net):
        return self.walk(net, self.values, self.source_signature, self.gate_signature)

    def endpoints(self):
        """Every pin whose function sign-off compares, with the net that drives it."""
        result = {}
        for name, (master, pins) in self.netlist.cells.items():
            kind = kind_of(master)
            if kind == 'flop' and 'D' in pins:
                result['reg:%s/D' % name] = (name, 'D', 0, pins['D'][0])
            elif kind == 'gate':
                for pin in ('ENA', 'SE'):
                    if pin in pins:
                        result['gate:%s/%s' % (name, pin)] = (name, pin, 0, pins[pin][0])
            elif kind == 'latch':
                for pin in ('D', 'CLK'):
                    if pin in pins:
                        result['latch:%s/%s' % (name, pin)] = (name, pin, 0, pins[pin][0])
            elif kind == 'macro':
                for pin, nets in pins.items():
                    if pin in OUTPUT_PINS['macro'] or pin == 'clk':
                        continue
                    for bit, net in enumerate(nets):
                        result['macro:%s/%s[%d]' % (name, pin, bit)] = (name, pin, bit, net)
        for port in self.netlist.outputs:
            net = self.netlist.resolve(port)
            result['out:' + port] = (None, port, 0, net)
        return result




# PROOF
# Random signatures only propose; every equality that the patch rests on is proved by
# ABC on a miter of the two netlists, with registers, ports and macros as shared inputs.
def truth_table(expression, pins):
    rows = []
    for index in range(1 << len(pins)):
        values = {pin: (FULL if (index >> position) & 1 else 0) for position, pin in enumerate(pins)}
        values['MASK'] = FULL
        if eval(expression, {}, values) & 1:
            rows.append(''.join('1' if (index >> position) & 1 else '0' for position in range(len(pins))))
    return rows


class Miter:
    def __init__(self, models):
        self.models = models
        self.lines = []
        self.inputs = {}
        self.written = set()
        self.tables = {}

    def source_name(self, key):
        if key not in self.inputs:
            self.inputs[key] = 's%d' % len(self.inputs)
        return self.inputs[key]

    def net(self, tag, net):
        model = self.models[tag]
        net = model.netlist.resolve(net)
        name = '%s_%s' % (tag, re.sub(r'[^\w]', '_', net))
        work = [net]
        while work:
            current = work.pop()
            current_name = '%s_%s' % (tag, re.sub(r'[^\w]', '_', current))
            if current_name in self.written:
                continue
            self.written.add(current_name)
            if current in model.source or current not in model.driver:
                key, inverted = model.source.get(current, ('undriven:' + current, False))
                if key.startswith('undriven:'):
                    self.lines.append('.names %s' % current_name)
                else:
                    self.lines.append('.names %s %s\n%s 1' % (self.source_name(key), current_name,
                                                              '0' if inverted else '1'))
                continue
            cell, pin = model.driver[current]
            master, pins = model.netlist.cells[cell]
            inputs = sorted(input_pin for input_pin in pins if input_pin != pin)
            table_key = (master, pin)
            if table_key not in self.tables:
                self.tables[table_key] = truth_table(model.functions[master][pin], inputs)
            input_nets = [model.netlist.resolve(pins[input_pin][0]) for input_pin in inputs]
            input_names = ['%s_%s' % (tag, re.sub(r'[^\w]', '_', input_net)) for input_net in input_nets]
            rows = self.tables[table_key]
            text = '.names %s %s' % (' '.join(input_names), current_name)
            if rows:
                text += '\n' + '\n'.join('%s 1' % row if inputs else '1' for row in rows)
            self.lines.append(text)
            work.extend(input_nets)
        return name

    def counterexample(self, pair, folder):
        """Source values under which the two nets of a pair differ, or None."""
        name, tag_a, net_a, tag_b, net_b = pair[:5]
        inverted = len(pair) > 5 and pair[5]
        a = self.net(tag_a, net_a)
        b = self.net(tag_b, net_b)
        lines = list(self.lines)
        lines.append('.names %s %s d\n%s' % (a, b, '11 1\n00 1' if inverted else '10 1\n01 1'))
        path = os.path.join(folder, 'cex.blif')
        cex = os.path.join(folder, 'cex.txt')
        if os.path.exists(cex):
            os.remove(cex)
        with open(path, 'w') as handle:
            handle.write('.model miter\n.inputs %s\n.outputs d\n' % ' '.join(sorted(self.inputs.values())))
            handle.write('\n'.join(lines))
            handle.write('\n.end\n')
        log = subprocess.run(['yosys-abc', '-c', 'read_blif %s; strash; sat -C 1000000; write_cex -n %s'
                              % (path, cex)], capture_output=True, text=True)
        os.remove(path)
        if 'SATISFIABLE' not in log.stdout or 'UNSATISFIABLE' in log.stdout or not os.path.exists(cex):
            return None
        names = {value: key for key, value in self.inputs.items()}
        vector = {}
        for line in open(cex):
            if '=' in line:
                input_name, value = line.strip().split('=')
                if input_name in names:
                    vector[names[input_name]] = int(value)
        os.remove(cex)
        return vector

    def prove(self, pairs, folder):
        """Names of the pairs (name, old tag, old net, new tag, new net) proved equal."""
        outputs = []
        for index, pair in enumerate(pairs):
            name, tag_a, net_a, tag_b, net_b = pair[:5]
            inverted = len(pair) > 5 and pair[5]
            a = self.net(tag_a, net_a)
            b = self.net(tag_b, net_b)
            output = 'd%d' % index
            if inverted:
                self.lines.append('.names %s %s %s\n11 1\n00 1' % (a, b, output))
            else:
                self.lines.append('.names %s %s %s\n10 1\n01 1' % (a, b, output))
            outputs.append(output)
        path = os.path.join(folder, 'miter.blif')
        with open(path, 'w') as handle:
            handle.write('.model miter\n.inputs %s\n.outputs %s\n' % (
                ' '.join(sorted(self.inputs.values())), ' '.join(outputs)))
            handle.write('\n'.join(self.lines))
            handle.write('\n.end\n')
        result = os.path.join(folder, 'miter_proved.blif')
        command = ['yosys-abc', '-c', 'read_blif %s; strash; dc2; fraig -C 100000; write_blif %s'
                   % (path, result)]
        log = subprocess.run(command, capture_output=True, text=True)
        if log.returncode != 0 or not os.path.exists(result):
            raise RuntimeError('ABC failed: %s' % (log.stdout[-2000:] + log.stderr[-2000:]))
        constant = set()
        lines = open(result).read().split('\n')
        for position, line in enumerate(lines):
            words = line.split()
            if len(words) == 2 and words[0] == '.names':
                following = lines[position + 1].strip() if position + 1 < len(lines) else ''
                if following in ('0', '') or following.startswith('.'):
                    constant.add(words[1])
        os.remove(path)
        os.remove(result)
        return [pairs[index][0] for index, output in enumerate(outputs) if output in constant]


# PATCH
def is_buffer(master):
    return master.startswith(BUFFER_PREFIXES)


def port_endpoint(model, port_net):
    """The input pin of the buffer that drives an output port in the database."""
    net = port_net
    while net in model.driver:
        cell, pin = model.driver[net]
        master, pins = model.netlist.cells[cell]
        if not is_buffer(master):
            break
        return (cell, 'A', 0, model.netlist.resolve(pins['A'][0]))
    return None


def popcount(value):
    return bin(value).count('1')


class Overlay:
    """Signatures of the database's nets with some input pins moved to new nets."""

    def __init__(self, model, new_model, endpoints):
        self.model = model
        self.new_model = new_model
        self.pins = {}              # (cell, pin) -> new net
        self.values = {}            # net -> signature where it differs from the database
        self.outputs = defaultdict(list)
        for net, (cell, pin) in model.driver.items():
            self.outputs[cell].append((pin, net))
        self.readers = defaultdict(list)      # net -> endpoint keys reading it
        for key, (cell, pin, bit, net) in endpoints.items():
            self.readers[model.netlist.resolve(net)].append(key)
        self.pin_endpoint = {(cell, pin): key for key, (cell, pin, bit, net) in endpoints.items()
                             if cell is not None}
        self.level = {}

    def value(self, net, changes=None):
        if changes and net in changes:
            return changes[net]
        if net in self.values:
            return self.values[net]
        return self.model.signature(net)

    def depth(self, net):
        return self.model.walk(net, self.level, lambda leaf: 0,
                               lambda cell, pin, inputs: 1 + max(inputs.values(), default=0))

    def trial(self, overrides):
        """Changed net signatures and endpoint signatures for extra pin overrides."""
        pins = dict(self.pins)
        pins.update(overrides)
        changes = {}
        endpoint_values = {}
        heap = []
        queued = set()
        for (cell, pin), new_net in overrides.items():
            key = self.pin_endpoint.get((cell, pin))
            if key:
                endpoint_values[key] = new_net
                continue
            for output_pin, net in self.outputs[cell]:
                if net not in queued:
                    queued.add(net)
                    heapq.heappush(heap, (self.depth(net), net))
        netlist = self.model.netlist
        while heap:
            level, net = heapq.heappop(heap)
            cell, pin = self.model.driver[net]
            master, cell_pins = netlist.cells[cell]
            inputs = {'MASK': FULL}
            for input_pin, nets in cell_pins.items():
                if input_pin == pin or input_pin in self.model.functions[master]:
                    continue
                if (cell, input_pin) in pins:
                    inputs[input_pin] = pins[(cell, input_pin)]
                else:
                    inputs[input_pin] = self.value(netlist.resolve(nets[0]), changes)
            value = eval(self.model.functions[master][pin], {}, inputs) & FULL
            if value == self.value(net):
                continue
            changes[net] = value
            for key in self.readers.get(net, ()):
                endpoint_pin = self.model_endpoint_pin(key)
                if endpoint_pin not in pins:
                    endpoint_values[key] = value
            for load_cell, load_pin, bit in self.model.loads.get(net, ()):
                if kind_of(netlist.cells[load_cell][0]) != 'logic':
                    continue
                for output_pin, output_net in self.outputs[load_cell]:
                    if output_net not in queued:
                        queued.add(output_net)
                        heapq.heappush(heap, (self.depth(output_net), output_net))
        return changes, endpoint_values

    def model_endpoint_pin(self, key):
        return self.endpoint_pins.get(key)


def counterexamples(models, pairs, folder):
    vectors = []
    for pair in pairs:
        vector = Miter(models).counterexample(pair, folder)
        if vector:
            vectors.append(vector)
    return vectors


def build_patch(old, new, functions, ignore_ports, folder, new_registers_at_reset, refine,
                compare_only=False):
    old_model = Model(old, functions)
    new_model = Model(new, functions)

    old_endpoints = old_model.endpoints()
    new_endpoints = new_model.endpoints()

    def ignored(key):
        return key.startswith('out:') and key[4:].split('[')[0] in ignore_ports

    # CHANGED ENDPOINTS
    common = sorted(key for key in new_endpoints if key in old_endpoints and not ignored(key))
    added = sorted(key for key in new_endpoints if key not in old_endpoints and not ignored(key))
    removed = sorted(key for key in old_endpoints if key not in new_endpoints and not ignored(key))
    proved = set(Miter({'o': old_model, 'n': new_model}).prove(
        [(key, 'o', old_endpoints[key][3], 'n', new_endpoints[key][3]) for key in common], folder))
    changed = [key for key in common if key not in proved]
    undecided = [key for key in changed
                 if old_model.signature(old_endpoints[key][3]) == new_model.signature(new_endpoints[key][3])]
    if compare_only:
        return {'changed': changed, 'added': added, 'removed_endpoints': removed,
                'undecided': undecided}
    if undecided and refine:
        # Differences too rare for the random signatures: ABC's counterexamples join the
        # vectors and the patch is built again
        return {'refine': counterexamples({'o': old_model, 'n': new_model},
                                          [(key, 'o', old_endpoints[key][3], 'n', new_endpoints[key][3])
                                           for key in undecided], folder)}

    trace = []

    # RECTIFICATION
    # The new netlist with the new registers at their reset value behaves as the database,
    # so a new net whose signature there equals a database net is the changed form of that
    # net. Such nets replace database nets at single input pins, one at a time, where that
    # brings the changed endpoints closer to the new netlist and leaves every other endpoint
    # alone.
    forced = {}
    for key in added:
        register = key[4:].rsplit('/', 1)[0]
        forced['reg:' + register] = FULL if new_registers_at_reset.get(register, 0) else 0
    reset_model = Model(new, functions, forced)

    overlay = Overlay(old_model, new_model, {key: old_endpoints[key] for key in common})
    overlay.endpoint_pins = {key: (old_endpoints[key][0], old_endpoints[key][1]) for key in common}
    distance = {key: popcount(old_model.signature(old_endpoints[key][3]) ^
                              new_model.signature(new_endpoints[key][3])) for key in common}
    for key in undecided:
        distance[key] = max(distance[key], 1)

    def cone(model, nets, limit=100000):
        seen = set()
        work = [model.netlist.resolve(net) for net in nets]
        while work and len(seen) < limit:
            net = work.pop()
            if net in seen or net in model.source or net not in model.driver:
                continue
            seen.add(net)
            cell, pin = model.driver[net]
            master, pins = model.netlist.cells[cell]
            for input_pin, input_nets in pins.items():
                if input_pin != pin and input_pin not in model.functions.get(master, {}):
                    work.append(model.netlist.resolve(input_nets[0]))
        return seen

    old_cone = cone(old_model, [old_endpoints[key][3] for key in changed])
    new_cone = cone(new_model, [new_endpoints[key][3] for key in changed])
    old_sources = set()
    for net in old_cone:
        cell, pin = old_model.driver[net]
        master, pins = old.cells[cell]
        for input_pin, nets in pins.items():
            input_net = old.resolve(nets[0])
            if input_pin != pin and input_net in old_model.source and \
                    old_model.source[input_net][0].startswith(('reg:', 'port:')):
                old_sources.add(input_net)
    changed_form = defaultdict(list)
    for net in new_cone:
        full = new_model.signature(net)
        at_reset = reset_model.signature(net)
        if full != at_reset:
            changed_form[at_reset].append(net)

    # Cells that a new net's cone needs where nothing in the database matches
    plain_signatures = set()
    for net in set(old_model.driver) | set(old_model.source):
        plain_signatures.add(old_model.signature(net))
    cost_memo = {}

    def cost(new_net):
        if new_net in cost_memo:
            return cost_memo[new_net]
        seen = set()
        work = [new_net]
        while work:
            net = new.resolve(work.pop())
            if net in seen or net in new_model.source or net not in new_model.driver:
                continue
            value = new_model.signature(net)
            if net != new_net and (value in plain_signatures or value ^ FULL in plain_signatures):
                continue
            seen.add(net)
            cell, pin = new_model.driver[net]
            master, pins = new.cells[cell]
            work.extend(nets[0] for input_pin, nets in pins.items() if input_pin != pin)
        cost_memo[new_net] = len(seen)
        return cost_memo[new_net]

    # CANDIDATES
    # (database net, signature, realization, cells). A realization is a new net, or one
    # gate on a database net and a new net. Each is tried at each input pin that the
    # database net drives, and at all of them at once.
    replacements = []
    for net in sorted(old_cone | old_sources):
        for new_net in changed_form.get(old_model.signature(net), ()):
            replacements.append((net, new_model.signature(new_net), ('net', new_net), cost(new_net)))

    # A register compared with a constant in the database is compared with a new register
    # through an XOR on its own output
    new_outputs = []
    for key in added:
        register = key[4:].rsplit('/', 1)[0]
        if new_registers_at_reset.get(register):
            new_outputs.append(new.resolve(new.cells[register][1]['QN'][0]))
    for net in sorted(old_sources):
        if not old_model.source[net][0].startswith('reg:'):
            continue
        for output in new_outputs:
            replacements.append((net, old_model.signature(net) ^ new_model.signature(output),
                                 ('gate', 'XOR2xp5_ASAP7_75t_SL', net, output, False), 1))

    # A database net gated by a new condition that holds whenever the new registers are
    # at their reset value
    conditions = [net for net in new_cone
                  if reset_model.signature(net) in (0, FULL) and new_model.signature(net) not in (0, FULL)
                  and cost(net) <= 8]
    for net in sorted(old_cone):
        value = old_model.signature(net)
        for condition in conditions:
            if reset_model.signature(condition) == FULL:
                replacements.append((net, value & new_model.signature(condition),
                                     ('gate', 'AND2x2_ASAP7_75t_SL', net, condition, False), 1 + cost(condition)))
            else:
                replacements.append((net, value | new_model.signature(condition),
                                     ('gate', 'OR2x2_ASAP7_75t_SL', net, condition, False), 1 + cost(condition)))

    # A changed endpoint may be its database net gated by one new net
    gadgets = (('AND2x2_ASAP7_75t_SL', False, lambda a, b: a & b),
               ('OR2x2_ASAP7_75t_SL', False, lambda a, b: a | b),
               ('XOR2xp5_ASAP7_75t_SL', False, lambda a, b: a ^ b),
               ('AND2x2_ASAP7_75t_SL', True, lambda a, b: a & ~b),
               ('OR2x2_ASAP7_75t_SL', True, lambda a, b: a | ~b))
    endpoint_candidates = []
    for key in changed:
        cell, pin, bit, old_net = old_endpoints[key]
        if key.startswith('out:'):
            endpoint = port_endpoint(old_model, old_net)
            if not endpoint:
                continue
            cell, pin, bit, old_net = endpoint
        target = new_model.signature(new_endpoints[key][3])
        old_value = old_model.signature(old_net)
        for new_net in sorted(cone(new_model, [new_endpoints[key][3]])):
            if new_net == new.resolve(new_endpoints[key][3]):
                continue
            value = new_model.signature(new_net)
            for master, invert, function in gadgets:
                if function(old_value, value) & FULL == target:
                    endpoint_candidates.append((((cell, pin),), target, ('gate', master, old_net, new_net, invert),
                                                1 + invert + cost(new_net), old_net))

    candidates = list(endpoint_candidates)
    for net, value, realization, cells_needed in replacements:
        pins = [(cell, pin) for cell, pin, bit in old_model.loads.get(net, ())
                if kind_of(old.cells[cell][0]) == 'logic' or (cell, pin) in overlay.pin_endpoint]
        pins = [pin_key for pin_key in pins
                if pin_key in overlay.pin_endpoint or any(output in old_cone for output_pin, output in overlay.outputs[pin_key[0]])]
        for pin_key in pins:
            candidates.append(((pin_key,), value, realization, cells_needed, net))
        if len(pins) > 1:
            candidates.append((tuple(pins), value, realization, cells_needed, net))

    substitutions = []
    used = set()
    while True:
        best = None
        for pin_keys, value, realization, cells_needed, old_net in candidates:
            if any(pin_key in overlay.pins for pin_key in pin_keys):
                continue
            changes, endpoint_values = overlay.trial({pin_key: value for pin_key in pin_keys})
            gain = 0
            broken = False
            for key, endpoint_value in endpoint_values.items():
                after = popcount(endpoint_value ^ new_model.signature(new_endpoints[key][3]))
                if distance[key] == 0 and after > 0:
                    broken = True
                    break
                gain += distance[key] - after
            if broken or gain <= 0:
                continue
            fixed = sum(1 for key, endpoint_value in endpoint_values.items()
                        if distance[key] > 0 and endpoint_value == new_model.signature(new_endpoints[key][3]))
            cells_now = 0 if realization in used else cells_needed
            score = ((fixed + 1) * gain / (cells_now + 1.0), -cells_now)
            if best is None or score > best[0]:
                best = (score, pin_keys, value, realization, cells_now, old_net, changes, endpoint_values)
        if best is None:
            break
        score, pin_keys, value, realization, cells_now, old_net, changes, endpoint_values = best
        trace.append('substitute %s: %s -> %s, cells %d, score %.1f' % (
            ' '.join('%s/%s' % pin_key for pin_key in pin_keys), old_net,
            realization[1] if realization[0] == 'net' else '%s(%s, %s%s)' % (
                realization[1], realization[2], '~' if realization[4] else '', realization[3]),
            cells_now, score[0]))
        for pin_key in pin_keys:
            overlay.pins[pin_key] = value
            substitutions.append((pin_key, realization, old_net))
        used.add(realization)
        overlay.values.update(changes)
        for key, endpoint_value in endpoint_values.items():
            distance[key] = popcount(endpoint_value ^ new_model.signature(new_endpoints[key][3]))

    # Nets downstream of a substituted pin are never matched for a substitution's cone,
    # which would close a loop
    downstream = set()
    work = [net for (cell, pin), realization, old_net in substitutions for output_pin, net in overlay.outputs[cell]]
    while work:
        net = work.pop()
        if net in downstream:
            continue
        downstream.add(net)
        for load_cell, load_pin, bit in old_model.loads.get(net, ()):
            if kind_of(old.cells[load_cell][0]) == 'logic':
                work.extend(output_net for output_pin, output_net in overlay.outputs[load_cell])

    # MATCHES
    # Database nets by signature, leaving out those that the substitutions change.
    # Constants and clock nets are never matched, and an input port is taken after its
    # buffer.
    input_ports = set(old.resolve(port) for port in old.inputs)
    by_signature = defaultdict(list)
    for net in set(old_model.driver) | set(old_model.source):
        if net in downstream:
            continue
        if net in old_model.source and old_model.source[net][0].startswith('clock:'):
            continue
        value = old_model.signature(net)
        if value in (0, FULL):
            continue
        by_signature[value].append(net)

    excluded = set()

    def best_old(new_net, value, avoid):
        nets = [net for net in by_signature.get(value, ())
                if (new_net, net) not in excluded and net not in avoid]
        if not nets:
            return None

        def rank(net):
            driver = old_model.driver.get(net)
            buffered = driver is not None and is_buffer(old.cells[driver[0]][0])
            return (net in input_ports, buffered, net)
        return sorted(nets, key=rank)[0]

    for attempt in range(8):
        cells = {}
        references = {}
        matches = []

        def reference(net, avoid):
            net = new.resolve(net)
            if net in references:
                return references[net]
            value = new_model.signature(net)
            source = new_model.source.get(net)
            if source and source[0].startswith('clock:'):
                references[net] = {'clock': source[0][6:]}
                return references[net]
            if source and source[0].startswith('reg:') and source[0][4:] in old.cells:
                register_pins = old.cells[source[0][4:]][1]
                output_pin = 'QN' if source[1] else 'Q'
                if output_pin in register_pins:
                    references[net] = {'old': old.resolve(register_pins[output_pin][0])}
                    return references[net]
            if value not in (0, FULL):
                match = best_old(net, value, avoid)
                if match:
                    references[net] = {'old': match}
                    matches.append((net, match, False))
                    return references[net]
            if net not in new_model.driver:
                raise ValueError('net %s of the new netlist has no driver and no match' % net)
            references[net] = {'new': net}
            if value not in (0, FULL):
                match = best_old(net, value ^ FULL, avoid)
                if match:
                    cells['inverter:' + net] = {'master': 'INVx1_ASAP7_75t_SL', 'origin': new_model.driver[net][0],
                                                'pins': {'A': {'old': match}, 'Y': {'new': net}}}
                    matches.append((net, match, True))
                    return references[net]
            driver, driver_pin = new_model.driver[net]
            master, pins = new.cells[driver]
            kind = kind_of(master)
            entry = {'master': master, 'origin': driver, 'pins': {}}
            cells[driver] = entry
            outputs = OUTPUT_PINS.get(kind) or tuple(functions.get(master, {}))
            for pin, nets in pins.items():
                pin_net = new.resolve(nets[0])
                if pin in outputs:
                    references[pin_net] = {'new': pin_net}
                    entry['pins'][pin] = {'new': pin_net}
                elif kind == 'flop' and pin == 'CLK':
                    clock_source = new_model.source.get(pin_net)
                    if clock_source and clock_source[0].startswith('clock:'):
                        entry['pins'][pin] = {'clock': clock_source[0][6:]}
                    else:
                        entry['pins'][pin] = {'port': pin_net}
            for pin, nets in pins.items():
                if pin not in entry['pins']:
                    entry['pins'][pin] = reference(nets[0], avoid)
            return references[net]

        connections = []
        gadgets_made = {}
        for (cell, pin), realization, old_net in substitutions:
            if realization[0] == 'net':
                net_reference = reference(realization[1], downstream)
            elif realization in gadgets_made:
                net_reference = gadgets_made[realization]
            else:
                output = 'gadget:%d' % (len(gadgets_made) + 1)
                master, database_net, new_net, invert = realization[1:]
                second = reference(new_net, downstream)
                if invert:
                    cells[output + ':inverter'] = {'master': 'INVx1_ASAP7_75t_SL', 'origin': cell,
                                                   'pins': {'A': second, 'Y': {'new': output + ':inverted'}}}
                    second = {'new': output + ':inverted'}
                cells[output] = {'master': master, 'origin': cell,
                                 'pins': {'A': {'old': database_net}, 'B': second,
                                          'Y': {'new': output}}}
                net_reference = {'new': output}
                gadgets_made[realization] = net_reference
            connections.append({'endpoint': None, 'inst': cell, 'pin': pin, 'bit': 0,
                                'old_net': old_net, 'net': net_reference})
        for key in changed:
            if distance[key] == 0 and key not in undecided:
                continue
            target = old_endpoints[key]
            if key.startswith('out:'):
                target = port_endpoint(old_model, target[3]) or target
            connections.append({'endpoint': key, 'inst': target[0], 'pin': target[1],
                                'bit': target[2], 'old_net': target[3],
                                'net': reference(new_endpoints[key][3], downstream)})
        for key in added:
            cell, pin, bit, net = new_endpoints[key]
            if not key.startswith('reg:'):
                raise ValueError('new endpoint %s is not a register' % key)
            reference(new.cells[cell][1]['QN'][0], downstream)

        # Every match is proved; a disproved one is excluded and the cones are built again
        pairs = [(index, 'n', new_net, 'o', old_net, inverted)
                 for index, (new_net, old_net, inverted) in enumerate(matches)]
        proved = set(Miter({'o': old_model, 'n': new_model}).prove(pairs, folder)) if pairs else set()
        wrong = [matches[index] for index in range(len(matches)) if index not in proved]
        if not wrong:
            break
        if refine:
            return {'refine': counterexamples({'o': old_model, 'n': new_model},
                                              [pairs[index] for index in range(len(matches))
                                               if index not in proved][:32], folder)}
        for new_net, old_net, inverted in wrong:
            excluded.add((new_net, old_net))
    else:
        raise RuntimeError('matches still disproved after eight rounds')

    patch = name_patch(cells, connections, functions)
    patch.update({'changed': changed, 'undecided': undecided, 'added': added,
                  'removed_endpoints': removed, 'substitutions': len(substitutions),
                  'excluded_matches': len(excluded), 'trace': trace})
    patch['dead'] = dead_cells(old, old_model, functions, patch)

    # PROOF OF THE PATCH
    patched = apply_patch(old, patch)
    patched_model = Model(patched, functions)
    patched_endpoints = patched_model.endpoints()
    pairs = [(key, 'p', patched_endpoints[key][3], 'n', new_endpoints[key][3])
             for key in common + added]
    proved = set(Miter({'p': patched_model, 'n': new_model}).prove(pairs, folder))
    patch['unproved'] = [key for key in common + added if key not in proved]
    if patch['unproved'] and refine:
        return {'refine': counterexamples({'p': patched_model, 'n': new_model},
                                          [pair for pair in pairs if pair[0] in patch['unproved']][:32], folder)}
    return patch


def name_patch(cells, connections, functions):
    """Flops keep their register names. Other cells and nets are numbered in their unit."""
    net_names = {}
    cell_names = {}
    counters = Counter()
    for name in sorted(cells):
        entry = cells[name]
        if kind_of(entry['master']) == 'flop':
            cell_names[name] = entry['origin']
            continue
        unit = unit_of(entry['origin'])
        counters[unit] += 1
        cell_names[name] = '%seco_paths_%d' % (unit + '.' if unit else '', counters[unit])
    for name in sorted(cells):
        for pin, target in sorted(cells[name]['pins'].items()):
            if 'new' in target and target['new'] not in net_names:
                unit = unit_of(cells[name]['origin'])
                counters[unit + '/net'] += 1
                net_names[target['new']] = '%seco_paths_net_%d' % (unit + '.' if unit else '',
                                                                   counters[unit + '/net'])

    def final(target):
        if 'new' in target:
            return {'new': net_names[target['new']]}
        return target

    patch_cells = []
    for name in sorted(cells, key=lambda item: cell_names[item]):
        entry = cells[name]
        patch_cells.append({'name': cell_names[name], 'master': entry['master'],
                            'origin': entry['origin'],
                            'pins': {pin: final(target) for pin, target in sorted(entry['pins'].items())}})
    for connection in connections:
        connection['net'] = final(connection['net'])
    return {'cells': patch_cells, 'connections': connections, 'nets': sorted(net_names.values())}


def dead_cells(old, old_model, functions, patch):
    """Database cells left without loads once the pins are reconnected."""
    load_count = {net: len(loads) for net, loads in old_model.loads.items()}
    for connection in patch['connections']:
        load_count[connection['old_net']] = load_count.get(connection['old_net'], 0) - 1
        if 'old' in connection['net']:
            load_count[connection['net']['old']] = load_count.get(connection['net']['old'], 0) + 1
    for entry in patch['cells']:
        for target in entry['pins'].values():
            if 'old' in target:
                load_count[target['old']] = load_count.get(target['old'], 0) + 1
    moved = {(connection['inst'], connection['pin']): connection['net'] for connection in patch['connections']}
    ports = set(old.resolve(port) for port in old.outputs)
    dead = set()
    work = [connection['old_net'] for connection in patch['connections']]
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in ports or net not in old_model.driver:
            continue
        cell, pin = old_model.driver[net]
        master, pins = old.cells[cell]
        if cell in dead or kind_of(master) != 'logic':
            continue
        outputs = [old.resolve(nets[0]) for output_pin, nets in pins.items()
                   if output_pin in functions.get(master, {})]
        if any(load_count.get(output, 0) > 0 or output in ports for output in outputs):
            continue
        dead.add(cell)
        for input_pin, nets in pins.items():
            if input_pin in functions.get(master, {}):
                continue
            if (cell, input_pin) in moved:
                input_net = moved[(cell, input_pin)].get('old')
                if input_net is None:
                    continue
            else:
                input_net = old.resolve(nets[0])
            load_count[input_net] = load_count.get(input_net, 0) - 1
            work.append(input_net)
    return sorted(dead)


def apply_patch(old, patch):
    patched = Netlist.__new__(Netlist)
    patched.path = old.path + ' (patched)'
    patched.inputs = list(old.inputs)
    patched.outputs = list(old.outputs)
    patched.aliases = dict(old.aliases)
    patched.cells = dict(old.cells)
    for connection in patch['connections']:
        if connection['inst'] is None:
            raise ValueError('output %s has no buffer to reconnect' % connection['endpoint'])
        master, pins = patched.cells[connection['inst']]
        pins = dict(pins)
        nets = list(pins[connection['pin']])
        nets[connection['bit']] = next(iter(connection['net'].values()))
        pins[connection['pin']] = nets
        patched.cells[connection['inst']] = (master, pins)
    for entry in patch['cells']:
        pins = {}
        for pin, target in entry['pins'].items():
            pins[pin] = [next(iter(target.values()))]
        patched.cells[entry['name']] = (entry['master'], pins)
    for cell in patch['dead']:
        del patched.cells[cell]
    return patched


def unit_of(name):
    return name.rsplit('.', 1)[0] if '.' in name else ''


def summary(patch):
    lines = []
    lines.append('changed endpoints  %d' % len(patch['changed']))
    for key in patch['changed']:
        lines.append('  ' + key)
    lines.append('vectors from counterexamples  %d' % patch['vectors'])
    lines.append('pin substitutions  %d' % patch['substitutions'])
    lines.append('matches disproved  %d' % patch['excluded_matches'])
    lines.append('new registers      %d' % len(patch['added']))
    for key in patch['added']:
        lines.append('  ' + key)
    if patch['undecided']:
        lines.append('undecided endpoints, taken as changed  %d' % len(patch['undecided']))
    if patch['removed_endpoints']:
        lines.append('endpoints only in the database  %d' % len(patch['removed_endpoints']))
        for key in patch['removed_endpoints']:
            lines.append('  ' + key)
    units = Counter(unit_of(cell['origin']) for cell in patch['cells'])
    masters = Counter(cell['master'] for cell in patch['cells'])
    lines.append('cells added        %d' % len(patch['cells']))
    for unit, count in sorted(units.items()):
        lines.append('  %-40s %d' % (unit or '(top)', count))
    lines.append('  masters: ' + ', '.join('%s %d' % item for item in sorted(masters.items())))
    dead_units = Counter(unit_of(cell) for cell in patch['dead'])
    lines.append('cells removed      %d' % len(patch['dead']))
    for unit, count in sorted(dead_units.items()):
        lines.append('  %-40s %d' % (unit or '(top)', count))
    lines.extend(patch['trace'])
    lines.append('unproved endpoints of the patched netlist  %d' % len(patch['unproved']))
    for key in patch['unproved']:
        lines.append('  ' + key)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Functional ECO patch from two gate-level netlists.')
    parser.add_argument('--old', required=True, help='netlist of the signed-off database')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', required=True, help='folder of the unpacked cell Liberty')
    parser.add_argument('--ignore-port', action='append', default=[],
                        help='output port that scan insertion rewires')
    parser.add_argument('--reset-one', action='append', default=[],
                        help='new register whose value in the database\'s behaviour is 1')
    parser.add_argument('--compare', action='store_true',
                        help='list the changed endpoints only, for netlists without port buffers')
    parser.add_argument('--out', required=True, help='patch, JSON')
    parser.add_argument('--report', help='summary, text')
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    if not functions:
        sys.exit('no cell functions in %s' % args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    at_reset = {}
    for item in args.reset_one:
        at_reset[item] = 1
    folder = os.path.dirname(os.path.abspath(args.out))
    for attempt in range(12):
        patch = build_patch(old, new, functions, set(args.ignore_port), folder, at_reset,
                            refine=attempt < 11, compare_only=args.compare)
        if 'refine' not in patch:
            break
        if not patch['refine']:
            sys.exit('ABC gave no counterexample where the signatures could not tell nets apart')
        add_vectors(patch['refine'])
        print('round %d: %d counterexample vectors' % (attempt + 1, len(EXTRA)))
    patch['vectors'] = len(EXTRA)
    if not patch['changed'] and not patch['added']:
        sys.exit('the netlists are equal: nothing to patch')
    if args.compare:
        text = '\n'.join(['changed endpoints  %d' % len(patch['changed'])] +
                         ['  ' + key for key in patch['changed']] +
                         ['new registers      %d' % len(patch['added'])] +
                         ['  ' + key for key in patch['added']] +
                         ['endpoints only in the old netlist  %d' % len(patch['removed_endpoints'])] +
                         ['not proved equal, though the random vectors agree  %d' % len(patch['undecided'])])
        print(text)
        if args.report:
            with open(args.report, 'w') as handle:
                handle.write(text + '\n')
        with open(args.out, 'w') as handle:
            json.dump(patch, handle, indent=1)
        return
    with open(args.out, 'w') as handle:
        json.dump(patch, handle, indent=1)
    text = summary(patch)
    print(text)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text + '\n')
    if patch['unproved']:
        sys.exit('the patched netlist is not proved equal to the new one')


if __name__ == '__main__':
    main()
