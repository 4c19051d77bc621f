#!/usr/bin/env python3
import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(?P<cell>[A-Za-z_]\w*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name[1:] if name.startswith("\\") else name)


def net_text(net):
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        for match in INSTANCE.finditer(text):
            if match.group("cell") in KEYWORDS:
                continue
            pins = {pin.group("pin"): pin.group("net") for pin in PIN.finditer(match.group("body"))}
            self.instances[plain(match.group("name"))] = (match, pins)

    def find(self, pattern, what):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit("plant_faults: %d instances for %s (%s)" % (len(found), what, pattern))
        return found[0]

    def cell(self, name):
        return self.instances[name][0].group("cell")

    def pins(self, name):
        return self.instances[name][1]

    def output(self, name):
        pins = self.pins(name)
        return next(pins[pin] for pin in ("QN", "Q", "Y") if pin in pins)


class Edit:
    def __init__(self, netlist):
        self.netlist = netlist
        self.replacements = []    # (start, end, text)
        self.wires = []
        self.cells = []

    def set_pin(self, name, pin, net):
        match, pins = self.netlist.instances[name]
        body = match.group("body")
        pin_match = next(found for found in PIN.finditer(body) if found.group("pin") == pin)
        start = match.start("body") + pin_match.start()
        end = match.start("body") + pin_match.end()
        self.replacements.append((start, end, ".%s(%s)" % (pin, net_text(net))))

    def rename(self, name, new_name):
        match = self.netlist.instances[name][0]
        self.replacements.append((match.start("name"), match.end("name"), "\\%s " % new_name))

    def recell(self, name, cell):
        match = self.netlist.instances[name][0]
        self.replacements.append((match.start("cell"), match.end("cell"), cell))

    def remove(self, name):
        match = self.netlist.instances[name][0]
        self.replacements.append((match.start(), match.end(), ""))

    def add_wire(self, net):
        self.wires.append("  wire %s;\n" % net)
        return net

    def add_cell(self, cell, name, **pins):
        connections = ", ".join(".%s(%s)" % (pin, net_text(net)) for pin, net in pins.items())
        self.cells.append("  %s %s (%s);\n" % (cell, name, connections))

    def result(self):
        text = self.netlist.text
        for start, end, replacement in sorted(self.replacements, reverse=True):
            text = text[:start] + replacement + text[end:]
        if self.cells:
            tail = text.rindex("endmodule")
            text = text[:tail] + "".join(self.cells) + text[tail:]
        if self.wires:
            header = re.search(r"\bmodule\b[^;]*;\n?", text)
            text = text[:header.end()] + "".join(self.wires) + text[header.end():]
        return text


def kit(netlist, cell):
    suffix = re.search(r"_ASAP7_75t_\w+$", netlist.cell(netlist.gate))
    return cell + suffix.group()


# FAULTS
# Each is a text edit of the good netlist, so that the same faults serve Yosys and OpenROAD
# netlists alike.
def pin_extra_load(netlist, edit):
    edit.add_wire("fault_y")
    edit.add_cell(kit(netlist, "AND2x2"), "fault_gate", A="hresetn", B=netlist.output(netlist.stage_two), Y="fault_y")


def pin_no_gate(netlist, edit):
    edit.set_pin(netlist.gate, netlist.reset_pin, "1'b1")


def pin_no_sync(netlist, edit):
    edit.set_pin(netlist.stage_one, "D", "1'b1")


def gate_from_stage1(netlist, edit):
    edit.set_pin(netlist.gate, netlist.other_pin, netlist.output(netlist.stage_one))


def gate_from_other_flop(netlist, edit):
    edit.set_pin(netlist.gate, netlist.other_pin, netlist.output(netlist.config[0]))


def stage1_extra_load(netlist, edit):
    edit.add_wire("fault_y")
    edit.add_cell(kit(netlist, "AND2x2"), "fault_gate", A=netlist.output(netlist.stage_one),
                  B=netlist.output(netlist.config[0]), Y="fault_y")


def stage1_two_scan_loads(netlist, edit):
    for flop in netlist.config[1:3]:
        if "SI" not in netlist.pins(flop):
            raise SystemExit("plant_faults: %s has no scan input" % flop)
        edit.set_pin(flop, "SI", netlist.output(netlist.stage_one))


def gate_into_config(netlist, source, edit):
    flop = netlist.config[0]
    edit.add_wire("fault_d")
    edit.add_cell(kit(netlist, "AND2x2"), "fault_gate", A=netlist.pins(flop)["D"], B=source, Y="fault_d")
    edit.set_pin(flop, "D", "fault_d")


# The structure before the mend, where the write enable took hresetn from the pin
def config_pin_enable(netlist, edit):
    gate_into_config(netlist, netlist.pins(netlist.stage_one)["D"], edit)


def config_bus_reset(netlist, edit):
    gate_into_config(netlist, netlist.output(netlist.gate), edit)


def config_missing_group(netlist, edit):
    for name in netlist.config:
        group = re.search(r"(mask|threshold|windows|couplings|paths|cfg)(_reg)?(\[\d+\]|_\d+_?)", name)
        if group.group(1) == "paths" or (group.group(1) == "cfg" and name in netlist.config[-2:]):
            edit.rename(name, name.replace(group.group(1), "route", 1))


def config_short(netlist, edit):
    edit.remove(netlist.config[100])


def no_port(netlist, edit):
    edit.replacements.append((0, len(netlist.text),
                              re.sub(r"(?<![\w$.\\])hresetn(?![\w$])", "hreset_b", netlist.text)))


def no_sync(netlist, edit):
    edit.rename(netlist.stage_one, netlist.stage_one.replace("stage1", "first"))


def no_gate(netlist, edit):
    edit.rename(netlist.gate, netlist.gate.replace("u_bus_reset", "u_bus_clear"))


def gate_not_nor2(netlist, edit):
    edit.recell(netlist.gate, kit(netlist, "OR2x2"))


def unknown_cell(netlist, edit):
    edit.recell(netlist.gate, "NOR2xp33_ASAP7_75t_Q")


def truncated(netlist, edit):
    edit.replacements.append((len(netlist.text) * 3 // 5, len(netlist.text), ""))


FAULTS = [pin_extra_load, pin_no_gate, pin_no_sync, gate_from_stage1, gate_from_other_flop,
          stage1_extra_load, stage1_two_scan_loads, config_pin_enable, config_bus_reset,
          config_missing_group, config_short, no_port, no_sync, no_gate, gate_not_nor2,
          unknown_cell, truncated]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("faults", nargs="*", help="names of the faults to plant, all but those "
                        "needing scan flops when none are given")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        netlist = Netlist(source.read())
    separator = r"[./]"
    netlist.stage_one = netlist.find(r"u_register_file{0}u_fabric_reset_sync{0}stage1(_reg)?".format(separator),
                                     "the first synchronizer stage")
    netlist.gate = netlist.find(r"u_register_file{0}u_bus_reset".format(separator), "the bus reset gate")
    netlist.stage_two = next(name for name, (_, pins) in netlist.instances.items()
                             if pins.get("D") and name != netlist.stage_one
                             and re.search(r"fabric_reset_sync(_n|\.stage2)", name))
    reset_net = netlist.pins(netlist.stage_one)["D"]
    gate_pins = netlist.pins(netlist.gate)
    netlist.reset_pin = next(pin for pin in ("A", "B") if gate_pins[pin] == reset_net)
    netlist.other_pin = "B" if netlist.reset_pin == "A" else "A"
    config = re.compile(r"u_register_file{0}(mask|threshold|windows|couplings|paths|cfg)(_reg)?"
                        r"(\[(\d+)\]|_(\d+)_?)(_reg)?".format(separator))
    netlist.config = sorted((name for name in netlist.instances if config.fullmatch(name)),
                            key=lambda name: ("mask threshold windows couplings paths cfg".split().index(
                                config.fullmatch(name).group(1)),
                                int(config.fullmatch(name).group(4) or config.fullmatch(name).group(5))))
    if len(netlist.config) < 101:
        raise SystemExit("plant_faults: %d configuration flops in %s" % (len(netlist.config), arguments.netlist))

    chosen = FAULTS
    if arguments.faults:
        by_name = {fault.__name__: fault for fault in FAULTS}
        unknown = [name for name in arguments.faults if name not in by_name]
        if unknown:
            raise SystemExit("plant_faults: unknown faults %s" % ", ".join(unknown))
        chosen = [by_name[name] for name in arguments.faults]
    elif "SI" not in netlist.pins(netlist.config[1]):
        chosen = [fault for fault in FAULTS if fault is not stage1_two_scan_loads]

    os.makedirs(arguments.output, exist_ok=True)
    for fault in chosen:
        edit = Edit(netlist)
        fault(netlist, edit)
        with open(os.path.join(arguments.output, fault.__name__ + ".v"), "w") as output:
            output.write(edit.result())
        print(fault.__name__)


if __name__ == "__main__":
    sys.exit(main())
