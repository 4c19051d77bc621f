#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
import time
from collections import defaultdict

DESIGN = "ranging_estimator"
RESET_PORT = "hresetn"
NAME_WIDTH = 14

# CELL CLASSES
# Flops and repeaters are told by their kit names. A repeater must also have exactly one
# input and one output in the Liberty, and any other sequential cell fails the netlist
# verdict, except clock gates, whose inputs are followed as if they were combinational.
FLOP_CELL = re.compile(r"(DFF|SDF|ASYNC_DFF)")
REPEATER_CELL = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCK_GATE_CELL = re.compile(r"ICG")
MACRO_CELL = re.compile(r"fakeram")
NOR2_CELL = re.compile(r"NOR2")

# INSTANCE NAMES
# Matched after unescaping, with the hierarchy separated by dots or slashes.
SEPARATOR = r"[./]"
STAGE_ONE = re.compile(r"u_register_file{0}u_fabric_reset_sync{0}stage1(_reg)?(\[0\])?".format(SEPARATOR))
STAGE_TWO = re.compile(r"u_register_file{0}(u_fabric_reset_sync{0}(stage2|sync_out)|fabric_reset_sync_n)(_reg)?(\[0\])?"
                       .format(SEPARATOR))
BUS_RESET = re.compile(r"u_register_file{0}u_bus_reset".format(SEPARATOR))
# The AHB-Lite response flops, which the pin clears from the first edge of the reset
RESPONSE_FLOP = re.compile(r"u_register_file{0}(error_first|error_second)(_reg)?(\[0\])?".format(SEPARATOR))
CONFIG_FLOP = re.compile(r"u_register_file{0}(?P<group>mask|threshold|windows|couplings|paths|cfg)(_reg)?"
                         r"(\[(?P<index>\d+)\]|_(?P<flat>\d+)_?)(_reg)?".format(SEPARATOR))

# Configuration groups with their widths, in the order they are packed into cfg
CONFIG_GROUPS = [("mask", 4), ("threshold", 32), ("windows", 40), ("couplings", 384), ("paths", 2)]
CONFIG_BITS = sum(width for _, width in CONFIG_GROUPS)


class CheckError(Exception):
    pass


# VERDICTS
class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = []
        self.started = time.time()

    def record(self, name, passed, detail):
        print("%s %-*s %s" % ("PASS" if passed else "FAIL", NAME_WIDTH, name, detail))
        if passed:
            self.passed += 1
        else:
            self.failed.append(name)
        return passed

    def finish(self):
        info("run time", "%.1f s" % (time.time() - self.started))
        print("fabric reset: %d passed, %d failed" % (self.passed, len(self.failed)))
        return 1 if self.failed else 0


def info(name, detail):
    print("INFO %-*s %s" % (NAME_WIDTH, name, detail))


def unescape(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def examples(names, count=3):
    names = list(names)
    if not names:
        return ""
    shown = ", ".join(names[:count])
    return ": " + shown + (", ..." if len(names) > count else "")


# LIBERTY
# Only pin directions and the kind of cell are read. Groups nested in a pin (timing,
# power) never carry a direction of their own, so the last pin or bus opened owns it.
LIBERTY_EVENT = re.compile(
    r"\b(?P<group>cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?(?P<name>[^)\"]*?)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(?P<direction>\w+)"
    r"|\b(?P<gating>clock_gating_integrated_cell)\s*:")


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.macro = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as source:
                text = source.read()
        except OSError as error:
            raise CheckError("Liberty %s can't be read: %s" % (path, error))
        cell = None
        pin = None
        for match in LIBERTY_EVENT.finditer(text):
            group = match.group("group")
            if group == "cell":
                name = match.group("name").strip()
                cell = None
                if name in wanted:
                    cell = cells.setdefault(name, LibertyCell(name))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = match.group("name").strip()
                cell.directions.setdefault(pin, None)
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif group == "memory":
                cell.macro = True
            elif match.group("gating"):
                cell.clock_gate = True
            elif match.group("direction") and pin is not None:
                cell.directions[pin] = match.group("direction")
    return cells


def liberty_paths(directory, cell_types):
    flavours = set()
    for cell in cell_types:
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if suffix:
            flavours.add({"L": "LVT", "SL": "SLVT", "R": "RVT"}[suffix.group(1)])
    paths = []
    for flavour in sorted(flavours):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, flavour))))
            if not found:
                raise CheckError("no %s %s Liberty under %s" % (group, flavour, directory))
            paths.append(found[0])
    paths += sorted(glob.glob(os.path.join(directory, "fakeram*.lib")))
    return paths


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:=\#])
  | (?P<bad>.)
""", re.S | re.X)
SKIPPED = {"space", "comment", "attribute", "directive"}


class Lexer:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = self._scan()
        self.current = next(self.tokens, None)

    def _scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in SKIPPED:
                continue
            if kind == "bad":
                self.fail("unexpected character %r" % match.group(), match.start())
            yield kind, match.group(kind), match.start()

    def fail(self, message, position=None):
        if position is None:
            position = self.current[2] if self.current else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        raise CheckError("%s line %d: %s" % (self.path, line, message))

    def peek(self):
        return self.current[1] if self.current else None

    def more(self):
        if self.current is None:
            self.fail("unexpected end of file")
        return True

    def take(self, expected=None):
        if self.current is None:
            self.fail("unexpected end of file")
        kind, value, _ = self.current
        if expected is not None and value != expected:
            self.fail("expected %r, found %r" % (expected, value))
        self.current = next(self.tokens, None)
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail("expected a name, found %r" % value)
        return unescape(value)

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            self.fail("expected an integer, found %r" % value)
        return int(value)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.ranges = {}         # name -> (msb, lsb) of vectors
        self.assigns = []        # (left expression, right expression)
        self.instances = []      # (cell, instance, [(pin, expression)])


def parse_range(lexer):
    lexer.take("[")
    msb = lexer.integer()
    lexer.take(":")
    lsb = lexer.integer()
    lexer.take("]")
    return msb, lsb


# Expressions are kept as trees: ("net", name, select), ("const", text), ("cat", parts),
# ("repeat", count, parts).
def parse_expression(lexer):
    if lexer.peek() == "{":
        lexer.take("{")
        if lexer.current and lexer.current[0] == "number" and lexer.current[1].isdigit():
            count = lexer.integer()
            lexer.take("{")
            parts = parse_list(lexer)
            lexer.take("}")
            lexer.take("}")
            return ("repeat", count, parts)
        parts = parse_list(lexer)
        lexer.take("}")
        return ("cat", parts)
    kind, value = lexer.take()
    if kind == "number":
        return ("const", value)
    if kind not in ("name", "escaped"):
        lexer.fail("unexpected %r in an expression" % value)
    name = unescape(value)
    select = None
    if lexer.peek() == "[":
        lexer.take("[")
        msb = lexer.integer()
        if lexer.peek() == ":":
            lexer.take(":")
            select = (msb, lexer.integer())
        else:
            select = (msb,)
        lexer.take("]")
    return ("net", name, select)


def parse_list(lexer):
    parts = [parse_expression(lexer)]
    while lexer.peek() == ",":
        lexer.take(",")
        parts.append(parse_expression(lexer))
    return parts


def parse_declaration(lexer, module, keyword):
    direction = keyword if keyword in ("input", "output", "inout") else None
    if lexer.peek() in ("wire", "reg", "tri"):
        lexer.take()
    vector = parse_range(lexer) if lexer.peek() == "[" else None
    while True:
        name = lexer.identifier()
        if vector:
            module.ranges[name] = vector
        if direction:
            module.ports[name] = direction
        if lexer.peek() == ",":
            lexer.take(",")
            continue
        lexer.take(";")
        return


def parse_instance(lexer, module, cell):
    if lexer.peek() == "#":
        lexer.fail("parameterised instance of %s" % cell)
    instance = lexer.identifier()
    lexer.take("(")
    pins = []
    while lexer.more() and lexer.peek() != ")":
        if lexer.peek() != ".":
            lexer.fail("connection by position in %s" % instance)
        lexer.take(".")
        pin = lexer.identifier()
        lexer.take("(")
        expression = None if lexer.peek() == ")" else parse_expression(lexer)
        lexer.take(")")
        pins.append((pin, expression))
        if lexer.peek() == ",":
            lexer.take(",")
    lexer.take(")")
    lexer.take(";")
    module.instances.append((cell, instance, pins))


def parse_module(lexer):
    module = Module(lexer.identifier())
    if lexer.peek() == "(":
        lexer.take("(")
        while lexer.more() and lexer.peek() != ")":
            keyword = lexer.peek()
            if keyword in ("input", "output", "inout"):
                lexer.take()
                if lexer.peek() in ("wire", "reg"):
                    lexer.take()
                vector = parse_range(lexer) if lexer.peek() == "[" else None
                name = lexer.identifier()
                module.ports[name] = keyword
                if vector:
                    module.ranges[name] = vector
            else:
                lexer.identifier()
            if lexer.peek() == ",":
                lexer.take(",")
        lexer.take(")")
    lexer.take(";")
    while True:
        kind, value = lexer.take()
        if value == "endmodule":
            return module
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            parse_declaration(lexer, module, value)
        elif value == "assign":
            while True:
                left = parse_expression(lexer)
                lexer.take("=")
                module.assigns.append((left, parse_expression(lexer)))
                if lexer.peek() != ",":
                    break
                lexer.take(",")
            lexer.take(";")
        elif kind in ("name", "escaped"):
            parse_instance(lexer, module, unescape(value))
        else:
            lexer.fail("unexpected %r in module %s" % (value, module.name))


def parse_netlist(path):
    try:
        with open(path, errors="strict") as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError("%s can't be read: %s" % (path, error))
    lexer = Lexer(text, path)
    modules = {}
    while lexer.current is not None:
        lexer.take("module")
        module = parse_module(lexer)
        modules[module.name] = module
    if not modules:
        raise CheckError("%s holds no module" % path)
    return modules


# CONNECTIVITY
# Every bit of a vector is a net of its own, keyed by (name, index); scalars are keyed by
# name. Constants are the keys "'0", "'1" and "'x".
def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return ["'1" if bit == "1" else "'0" for bit in bin(int(text))[2:]]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["'x"] * width
    value = int(digits, base)
    return ["'1" if (value >> bit) & 1 else "'0" for bit in reversed(range(width))]


def expression_bits(expression, module):
    kind = expression[0]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "cat":
        return [bit for part in expression[1] for bit in expression_bits(part, module)]
    if kind == "repeat":
        parts = [bit for part in expression[2] for bit in expression_bits(part, module)]
        return parts * expression[1]
    _, name, select = expression
    vector = module.ranges.get(name)
    if select is None:
        if vector is None:
            return [name]
        msb, lsb = vector
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]
    if len(select) == 1:
        return [(name, select[0])]
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            parent[key], key = root, parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay roots, so that a net tied through an assign is seen as a constant.
        if isinstance(second, str) and second.startswith("'"):
            first, second = second, first
        self.parent[second] = first


class Design:
    def __init__(self):
        self.cell_of = {}                 # instance -> cell
        self.pins_of = {}                 # instance -> {pin: net}
        self.driver = {}                  # net -> (instance, pin) or ("<port>", name)
        self.loads = defaultdict(list)    # net -> [(instance, pin)], ports as ("<port>", name)
        self.port_nets = {}               # port bit -> net
        self.multiple_drivers = []


PORT = "<port>"


def build_design(module, liberty):
    union = UnionFind()
    for left, right in module.assigns:
        left_bits = expression_bits(left, module)
        right_bits = expression_bits(right, module)
        if len(left_bits) != len(right_bits):
            right_bits = (["'0"] * len(left_bits) + right_bits)[-len(left_bits):]
        for left_bit, right_bit in zip(left_bits, right_bits):
            union.join(right_bit, left_bit)

    design = Design()

    def add_driver(net, source):
        if isinstance(net, str) and net.startswith("'"):
            return
        if net in design.driver:
            design.multiple_drivers.append(net)
            return
        design.driver[net] = source

    for name, direction in module.ports.items():
        for bit in expression_bits(("net", name, None), module):
            net = union.find(bit)
            port_bit = bit if isinstance(bit, str) else "%s[%d]" % bit
            design.port_nets[port_bit] = net
            if direction == "input":
                add_driver(net, (PORT, port_bit))
            else:
                design.loads[net].append((PORT, port_bit))

    unknown = set()
    for cell, instance, pins in module.instances:
        if instance in design.cell_of:
            raise CheckError("instance %s appears twice" % instance)
        design.cell_of[instance] = cell
        connected = {}
        design.pins_of[instance] = connected
        if not any(expression is not None for _, expression in pins):
            continue
        library_cell = liberty.get(cell)
        if library_cell is None:
            unknown.add(cell)
            continue
        for pin, expression in pins:
            if expression is None:
                continue
            direction = library_cell.directions.get(pin)
            if direction not in ("input", "output"):
                raise CheckError("%s (%s) pin %s has no input or output direction in the Liberty"
                                 % (instance, cell, pin))
            bits = expression_bits(expression, module)
            for position, bit in enumerate(reversed(bits)):
                pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, position)
                net = union.find(bit)
                connected[pin_bit] = net
                if direction == "output":
                    add_driver(net, (instance, pin_bit))
                else:
                    design.loads[net].append((instance, pin_bit))
    if unknown:
        raise CheckError("cells with connections but no Liberty: %s" % ", ".join(sorted(unknown)))
    return design


# CHECK
def main():
    parser = argparse.ArgumentParser(
        description="hresetn reaches only its synchronizer and the bus reset gate, and no "
                    "configuration flop sees it within a cycle")
    parser.add_argument("netlist", nargs="?", default="build/flow/7_eco.v")
    parser.add_argument("--top", default=DESIGN)
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow",
                                             "platforms/asap7/lib/NLDM"))
    parser.add_argument("--samples", type=int, default=3)
    arguments = parser.parse_args()

    verdicts = Verdicts()
    try:
        return check(arguments, verdicts)
    except CheckError as error:
        verdicts.record("netlist", False, str(error))
        return verdicts.finish()


def check(arguments, verdicts):
    path = arguments.netlist
    if os.path.isdir(path) or not os.path.isfile(path):
        raise CheckError("%s is not a readable file" % path)
    modules = parse_netlist(path)
    module = modules.get(arguments.top)
    if module is None:
        raise CheckError("%s has no module %s (found %s)" % (path, arguments.top, ", ".join(sorted(modules)[:5])))

    cell_types = {cell for cell, _, _ in module.instances}
    hierarchical = sorted(cell_types & set(modules))
    if hierarchical:
        raise CheckError("%s is hierarchical (instances of %s); a flat netlist is needed"
                         % (path, ", ".join(hierarchical[:5])))
    liberty_files = liberty_paths(arguments.liberty_dir, cell_types)
    liberty = read_liberty(liberty_files, cell_types)
    design = build_design(module, liberty)

    # Cell classes against the Liberty
    flops = set()
    repeaters = set()
    macros = set()
    odd = []
    for cell in sorted(cell_types):
        library_cell = liberty.get(cell)
        if library_cell is None:
            continue
        if FLOP_CELL.match(cell):
            if not library_cell.sequential:
                odd.append("%s has no ff group" % cell)
            flops.add(cell)
        elif REPEATER_CELL.match(cell):
            if len(library_cell.inputs()) != 1 or len(library_cell.outputs()) != 1:
                odd.append("%s is not single-input, single-output" % cell)
            repeaters.add(cell)
        elif MACRO_CELL.match(cell) or library_cell.macro:
            macros.add(cell)
        elif library_cell.sequential and not (CLOCK_GATE_CELL.match(cell) and library_cell.clock_gate):
            odd.append("%s is sequential but neither a flop nor a clock gate" % cell)
    if odd:
        raise CheckError("; ".join(odd))
    if design.multiple_drivers:
        raise CheckError("%d nets with more than one driver%s"
                         % (len(design.multiple_drivers), examples(map(str, design.multiple_drivers))))
    verdicts.record("netlist", True, "%s: module %s, %d instances, %d nets, %d Liberty files"
                    % (path, module.name, len(module.instances), len(design.driver), len(liberty_files)))
    info("cell classes", "flops DFF*, SDF*, ASYNC_DFF* (%d kinds); repeaters BUF*, INV*, CKINV*, HB* "
         "with one input and one output (%d kinds); macros fakeram* (%d kinds); clock gates followed "
         "as combinational" % (len(flops), len(repeaters), len(macros)))

    def kind(instance):
        if instance == PORT:
            return "port"
        cell = design.cell_of[instance]
        if cell in flops:
            return "flop"
        if cell in repeaters:
            return "repeater"
        if cell in macros:
            return "macro"
        return "gate"

    def output_nets(instance):
        cell = liberty[design.cell_of[instance]]
        return [net for pin, net in design.pins_of[instance].items()
                if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"]

    def input_pins(instance):
        cell = liberty[design.cell_of[instance]]
        return [(pin, net) for pin, net in design.pins_of[instance].items()
                if cell.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "input"]

    # Pins reached from a net through repeaters, with the repeaters passed
    def forward_pins(start):
        reached = []
        passed = []
        seen = {start}
        pending = [start]
        while pending:
            net = pending.pop()
            for instance, pin in design.loads.get(net, []):
                if instance != PORT and kind(instance) == "repeater":
                    passed.append(instance)
                    for next_net in output_nets(instance):
                        if next_net not in seen:
                            seen.add(next_net)
                            pending.append(next_net)
                else:
                    reached.append((instance, pin))
        return reached, passed

    # Driver of a net, back through repeaters
    def backward_driver(net):
        passed = []
        for _ in range(10000):
            source = design.driver.get(net)
            if source is None or source[0] == PORT or kind(source[0]) != "repeater":
                return source, passed
            passed.append(source[0])
            net = input_pins(source[0])[0][1]
        raise CheckError("repeater loop behind net %s" % (net,))

    def pin_text(instance, pin):
        if instance == PORT:
            return "port %s" % pin
        return "%s/%s (%s)" % (instance, pin, design.cell_of[instance])

    # PORT
    reset_net = design.port_nets.get(RESET_PORT)
    port_found = reset_net is not None and module.ports.get(RESET_PORT) == "input"
    verdicts.record("port", port_found, "input %s %s" % (RESET_PORT, "found" if port_found else "not found"))

    # INSTANCES
    stage_one = [name for name in design.cell_of if STAGE_ONE.fullmatch(name)]
    gates = [name for name in design.cell_of if BUS_RESET.fullmatch(name)]
    problems = []
    if len(stage_one) != 1:
        problems.append("%d instances named as the first synchronizer stage%s" % (len(stage_one), examples(stage_one)))
    elif kind(stage_one[0]) != "flop":
        problems.append("%s is %s, not a flop" % (stage_one[0], design.cell_of[stage_one[0]]))
    if len(gates) != 1:
        problems.append("%d instances named as the bus reset gate%s" % (len(gates), examples(gates)))
    elif not NOR2_CELL.match(design.cell_of[gates[0]]) or len(liberty[design.cell_of[gates[0]]].inputs()) != 2:
        problems.append("%s is %s, not a two-input NOR2" % (gates[0], design.cell_of[gates[0]]))
    instances_found = not problems
    if instances_found:
        stage_one, gate = stage_one[0], gates[0]
        verdicts.record("instances", True, "synchronizer first stage %s (%s), bus reset gate %s (%s)"
                        % (stage_one, design.cell_of[stage_one], gate, design.cell_of[gate]))
    else:
        verdicts.record("instances", False, "; ".join(problems))

    # RULE 1: PIN LOADS
    reset_pin = None
    if port_found and instances_found:
        reached, passed = forward_pins(reset_net)
        sync_loads = [load for load in reached if load == (stage_one, "D")]
        gate_loads = [load for load in reached if load[0] == gate]
        others = [load for load in reached if load not in sync_loads and load not in gate_loads]

        # Other loads may only lead, through logic, to the response flops
        response_ends = set()
        stray = []
        for load in others:
            instance = load[0]
            if instance == PORT:
                stray.append(load)
                continue
            if kind(instance) == "flop":
                if RESPONSE_FLOP.fullmatch(instance):
                    response_ends.add(instance)
                else:
                    stray.append(load)
                continue
            if kind(instance) != "gate":
                stray.append(load)
                continue
            seen = set()
            pending = list(output_nets(instance))
            stray_before = len(stray)
            reached_response = False
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for next_instance, next_pin in design.loads.get(net, []):
                    if next_instance == PORT or kind(next_instance) == "macro":
                        stray.append((next_instance, next_pin))
                    elif kind(next_instance) == "flop":
                        if RESPONSE_FLOP.fullmatch(next_instance):
                            response_ends.add(next_instance)
                            reached_response = True
                        else:
                            stray.append((next_instance, next_pin))
                    else:
                        pending.extend(output_nets(next_instance))
            if not reached_response and len(stray) == stray_before:
                stray.append(load)
        others = stray
        info("response flops", "%d reached from %s through logic%s" % (
            len(response_ends), RESET_PORT, examples(sorted(response_ends))))
        if len(gate_loads) == 1:
            reset_pin = gate_loads[0][1]
        problems = ["other pins" + examples([pin_text(*load) for load in others], 5)] if others else []
        if len(sync_loads) != 1:
            problems.append("%s/D reached %d times" % (stage_one, len(sync_loads)))
        if len(gate_loads) != 1:
            problems.append("inputs of %s reached %d times" % (gate, len(gate_loads)))
        verdicts.record("pin_loads", not problems, "%s reaches %d pins through %d repeaters%s" % (
            RESET_PORT, len(reached), len(passed),
            "; " + "; ".join(problems) if problems else examples([pin_text(*load) for load in reached])))
    elif port_found:
        verdicts.record("pin_loads", False, "synchronizer or bus reset gate not found")
    else:
        verdicts.record("pin_loads", False, "no %s port" % RESET_PORT)

    # RULE 2: SYNCHRONIZER
    stage_two = None
    if instances_found:
        outputs = output_nets(stage_one)
        reached = []
        for net in outputs:
            reached += forward_pins(net)[0]
        d_loads = [load for load in reached if load[1] == "D" and load[0] != PORT and kind(load[0]) == "flop"]
        scan_loads = [load for load in reached if load[1] == "SI" and load[0] != PORT and kind(load[0]) == "flop"]
        others = [load for load in reached if load not in d_loads and load not in scan_loads]
        if len(d_loads) == 1:
            stage_two = d_loads[0][0]
        named = stage_two is not None and STAGE_TWO.fullmatch(stage_two) is not None
        passed_rule = len(d_loads) == 1 and len(scan_loads) <= 1 and not others
        verdicts.record("stage1_loads", passed_rule,
                        "%s drives %d flop D pins%s, %d scan inputs%s (one allowed), %d other pins%s" % (
                            stage_one, len(d_loads), examples([pin_text(*load) for load in d_loads]),
                            len(scan_loads), examples([pin_text(*load) for load in scan_loads]),
                            len(others), examples([pin_text(*load) for load in others], 5)))
        if stage_two is not None:
            info("stage two", "%s (%s), %s" % (stage_two, design.cell_of[stage_two],
                                               "named as the second stage" if named else
                                               "not named as the second stage"))
    else:
        verdicts.record("stage1_loads", False, "synchronizer or bus reset gate not found")

    if instances_found and reset_pin is not None:
        other_pins = [(pin, net) for pin, net in input_pins(gate) if pin != reset_pin]
        if len(other_pins) != 1:
            verdicts.record("gate_inputs", False, "%s has %d inputs besides %s" % (gate, len(other_pins), reset_pin))
        else:
            pin, net = other_pins[0]
            source, passed = backward_driver(net)
            source_text = "nothing" if source is None else pin_text(*source)
            passed_rule = (source is not None and stage_two is not None and source[0] == stage_two)
            verdicts.record("gate_inputs", passed_rule, "%s/%s is driven by %s through %d repeaters, second stage %s"
                            % (gate, pin, source_text, len(passed), stage_two or "not found"))
    else:
        verdicts.record("gate_inputs", False, "bus reset gate or its %s input not found" % RESET_PORT)

    # RULE 3: CONFIGURATION FLOPS
    offsets = {}
    offset = 0
    for group, width in CONFIG_GROUPS:
        offsets[group] = offset
        offset += width
    config = {}
    duplicates = []
    misfits = []
    for instance in design.cell_of:
        match = CONFIG_FLOP.fullmatch(instance)
        if not match or kind(instance) != "flop":
            continue
        index = int(match.group("index") if match.group("index") is not None else match.group("flat"))
        group = match.group("group")
        if group == "cfg":
            for name, width in CONFIG_GROUPS:
                if offsets[name] <= index < offsets[name] + width:
                    group, index = name, index - offsets[name]
                    break
            else:
                misfits.append(instance)
                continue
        elif index >= dict(CONFIG_GROUPS)[group]:
            misfits.append(instance)
            continue
        if (group, index) in config:
            duplicates.append(instance)
            continue
        config[(group, index)] = instance
    counts = {group: sum(1 for key in config if key[0] == group) for group, _ in CONFIG_GROUPS}
    missing_groups = [group for group, count in counts.items() if count == 0]
    passed_rule = len(config) == CONFIG_BITS and not duplicates and not misfits
    verdicts.record("config_flops", passed_rule, "%d of %d found (%s)%s%s%s" % (
        len(config), CONFIG_BITS, ", ".join("%s %d/%d" % (group, counts[group], width) for group, width in CONFIG_GROUPS),
        "; groups missing: " + ", ".join(missing_groups) if missing_groups else "",
        "; duplicate bits" + examples(duplicates) if duplicates else "",
        "; indices out of range" + examples(misfits) if misfits else ""))
    for group, width in CONFIG_GROUPS:
        bits = [index for index in range(width) if (group, index) in config][:arguments.samples]
        if bits:
            info("sample", ", ".join("%s[%d] %s" % (group, index, config[(group, index)]) for index in bits))

    # Backward cone of every input pin, through every cell but flops and macros
    if not port_found:
        verdicts.record("config_cones", False, "no %s port to look for" % RESET_PORT)
        return verdicts.finish()
    tainted = {}
    via = {}
    opened = set()
    loops = []

    def reaches_reset(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in tainted:
                stack.pop()
                continue
            source = design.driver.get(net)
            if net == reset_net or source is None or source[0] == PORT or kind(source[0]) in ("flop", "macro"):
                tainted[net] = net == reset_net
                stack.pop()
                continue
            inputs = [input_net for _, input_net in input_pins(source[0])]
            if net not in opened:
                opened.add(net)
                stack.extend(input_net for input_net in inputs
                             if input_net not in tainted and input_net not in opened)
                continue
            # An input still open here lies on a combinational loop through this net.
            if any(input_net not in tainted for input_net in inputs):
                loops.append(net)
            hit = next((input_net for input_net in inputs if tainted.get(input_net)), None)
            tainted[net] = hit is not None
            if hit is not None:
                via[net] = hit
            stack.pop()
        return tainted[start]

    def path_to_reset(net):
        steps = []
        for _ in range(1000):
            source = design.driver.get(net)
            if net == reset_net or source is None:
                break
            steps.append(source[0])
            net = via.get(net)
            if net is None:
                break
        return " <- ".join(steps + [RESET_PORT])

    hits = []
    pins_checked = 0
    order = [group for group, _ in CONFIG_GROUPS]
    for key in sorted(config, key=lambda key: (order.index(key[0]), key[1])):
        instance = config[key]
        for pin, net in input_pins(instance):
            pins_checked += 1
            if reaches_reset(net):
                hits.append((instance, pin, net))
    cone_detail = "%d input pins of %d configuration flops, %d nets in their cones, %d reach %s" % (
        pins_checked, len(config), len(tainted), len(hits), RESET_PORT)
    if loops:
        cone_detail += ", %d nets on combinational loops%s" % (len(loops), examples(map(str, loops)))
    verdicts.record("config_cones", not hits and bool(config), cone_detail +
                    examples(["%s/%s" % (instance, pin) for instance, pin, _ in hits], 5))
    for instance, pin, net in hits[:arguments.samples]:
        info("cone path", "%s/%s <- %s" % (instance, pin, path_to_reset(net)))
    return verdicts.finish()


if __name__ == "__main__":
    sys.exit(main())
