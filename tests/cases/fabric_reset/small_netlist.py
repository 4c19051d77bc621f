#!/usr/bin/env python3
import argparse

GROUPS = [("mask", 4), ("threshold", 32), ("windows", 40), ("couplings", 384), ("paths", 2)]
SUFFIX = "_ASAP7_75t_L"


def escaped(name):
    if name.startswith("hwdata["):
        return name
    return "\\" + name + " " if any(not (character.isalnum() or character == "_") for character in name) else name


class Writer:
    def __init__(self):
        self.wires = []
        self.cells = []
        self.count = 0

    def wire(self, name):
        self.wires.append("  wire %s;" % escaped(name))
        return name

    def cell(self, kind, name, **pins):
        if name is None:
            self.count += 1
            name = "u_register_file._%d_" % self.count
        connections = ",\n".join("    .%s(%s)" % (pin, escaped(net)) for pin, net in pins.items())
        self.cells.append("  %s%s %s (\n%s\n  );" % (kind, SUFFIX, escaped(name), connections))


# The register file's reset structure in kit cells. The scan form has the configuration
# flops on one chain that starts at the first synchronizer stage, an input buffer on hresetn
# and a hold buffer between the stages.
def build(scan, bracket_escapes):
    writer = Writer()
    ports = ["hclk", "hresetn", "core_reset", "write_request", "scan_en", "scan_in"]
    declarations = ["  input %s;" % port for port in ports]
    declarations.append("  input [31:0] hwdata;")
    declarations.append("  output scan_out;")
    declarations.append("  output data_valid;")

    # FABRIC RESET SYNCHRONIZER AND BUS RESET GATE
    reset_pin = "hresetn"
    if scan:
        reset_pin = writer.wire("net_hresetn")
        writer.cell("BUFx2", "input1", A="hresetn", Y=reset_pin)
    stage_one_n = writer.wire("u_register_file.stage1_n")
    stage_one = writer.wire("u_register_file.u_fabric_reset_sync.stage1")
    writer.cell("DFFHQNx1", "u_register_file.u_fabric_reset_sync.stage1_reg", CLK="hclk", D=reset_pin, QN=stage_one_n)
    writer.cell("INVx1", None, A=stage_one_n, Y=stage_one)
    if scan:
        held = writer.wire("hold1")
        writer.cell("HB1xp67", "hold1", A=stage_one, Y=held)
        stage_one = held
    sync_nn = writer.wire("u_register_file.sync_nn")
    sync_n = writer.wire("u_register_file.fabric_reset_sync_n")
    writer.cell("DFFHQNx1", "u_register_file.fabric_reset_sync_n_reg", CLK="hclk", D=stage_one, QN=sync_nn)
    writer.cell("INVx1", None, A=sync_nn, Y=sync_n)
    bus_reset = writer.wire("u_register_file.bus_reset")
    writer.cell("NOR2xp33", "u_register_file.u_bus_reset", A=reset_pin, B=sync_n, Y=bus_reset)

    # BUS FLOP
    bus_reset_n = writer.wire("u_register_file.bus_reset_n")
    valid_d = writer.wire("u_register_file.valid_d")
    valid_n = writer.wire("u_register_file.valid_n")
    writer.cell("INVx1", None, A=bus_reset, Y=bus_reset_n)
    writer.cell("AND2x2", None, A="write_request", B=bus_reset_n, Y=valid_d)
    writer.cell("DFFHQNx1", "u_register_file.data_valid_reg", CLK="hclk", D=valid_d, QN=valid_n)
    writer.cell("INVx1", None, A=valid_n, Y="data_valid")

    # CONFIGURATION WRITE AND CLEAR
    core_n = writer.wire("u_register_file.core_reset_sync_n")
    writer.cell("DFFHQNx1", "u_register_file.core_reset_sync_reg", CLK="hclk", D="core_reset", QN=core_n)
    config_reset = writer.wire("u_register_file.config_reset")
    config_reset_n = writer.wire("u_register_file.config_reset_n")
    writer.cell("NOR2x1", None, A=sync_n, B=core_n, Y=config_reset)
    writer.cell("INVx1", None, A=config_reset, Y=config_reset_n)
    config_write = writer.wire("u_register_file.config_write")
    config_hold = writer.wire("u_register_file.config_hold")
    writer.cell("INVx1", None, A=valid_n, Y=config_write)
    writer.cell("INVx1", None, A=config_write, Y=config_hold)
    scan_enable = None
    if scan:
        scan_enable = writer.wire("net_scan_en")
        writer.cell("BUFx2", "input2", A="scan_en", Y=scan_enable)

    # CONFIGURATION FLOPS
    scan_source = stage_one_n
    position = 0
    for group, width in GROUPS:
        for bit in range(width):
            if bracket_escapes:
                flop = "u_register_file.cfg\\[%d\\]_reg" % position
            else:
                flop = "u_register_file.%s[%d]_reg" % (group, bit)
            label = "u_register_file.%s_%d" % (group, bit)
            state_n = writer.wire(label + "_qn")
            state = writer.wire(label + "_q")
            chosen = writer.wire(label + "_mux")
            data = writer.wire(label + "_d")
            writer.cell("AO22x1", None, A1=config_write, A2="hwdata[%d]" % (bit % 32), B1=config_hold, B2=state, Y=chosen)
            writer.cell("AND2x2", None, A=chosen, B=config_reset_n, Y=data)
            if scan:
                writer.cell("SDFHx1", flop, CLK="hclk", D=data, SE=scan_enable, SI=scan_source, QN=state_n)
                scan_source = state_n
            else:
                writer.cell("DFFHQNx1", flop, CLK="hclk", D=data, QN=state_n)
            writer.cell("INVx1", None, A=state_n, Y=state)
            position += 1
    if scan:
        writer.cell("BUFx2", "output1", A=scan_source, Y="scan_out")
    else:
        writer.cell("BUFx2", "output1", A="scan_in", Y="scan_out")

    lines = ["module ranging_estimator (%s, hwdata, scan_out, data_valid);" % ", ".join(ports)]
    lines += declarations + writer.wires + writer.cells + ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--scan", action="store_true")
    parser.add_argument("--bracket-escapes", action="store_true",
                        help="name the configuration flops cfg\\[N\\]_reg, with escaped brackets")
    arguments = parser.parse_args()
    with open(arguments.output, "w") as output:
        output.write(build(arguments.scan, arguments.bracket_escapes))


if __name__ == "__main__":
    main()
