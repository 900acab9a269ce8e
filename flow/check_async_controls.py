#!/usr/bin/env python3
import argparse
import json
import re
import sys

RULE = """\
Fails when an asynchronous reset, set, clear or other asynchronous control of
a primitive is driven through combinational logic that reads two or more bits
of one register. The bits of a multi-bit register or state machine change in
the same clock but reach the logic at different times, so a decode of them
can pulse for a moment where no request was made, and an asynchronous input
acts on that pulse. A control driven straight from one register, or from an
OR of separate registers and ports, passes. Register bits are grouped by the
deepest design name that covers them and whose bits all come from one
always block. Any netlist, module or section that cannot be read is a
failure, and so is a netlist with no asynchronous control at all."""

# CELL CLASSES
# Outputs of these cells are traced through. Every other cell ends the trace.
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "INV"}
YOSYS_SEQUENTIAL = re.compile(
    r"^\$(_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR|FF)_.*"
    r"|ff|dff|dffe|adff|adffe|aldff|aldffe|sdff|sdffe|sdffce|dffsr|dffsre|dlatch|adlatch|dlatchsr|sr"
    r"|mem|mem_v2|memrd|memrd_v2|memwr|memwr_v2|meminit|meminit_v2|scopeinfo)$")

# Asynchronous control pins by cell type. A callable decides from the
# parameters, with the primitive's default where a parameter is absent.
def reset_mode(default):
    return lambda parameters: parameters.get("RESETMODE", default) == "ASYNC"


ALWAYS = lambda parameters: True
ASYNC_PINS = {
    "TRELLIS_FF": (("LSR",), lambda parameters: parameters.get("SRMODE", "LSR_OVER_CE") == "ASYNC"),
    "DP16KD": (("RSTA", "RSTB"), reset_mode("SYNC")),
    "PDPW16KD": (("RST",), reset_mode("SYNC")),
    "MULT18X18D": (("RST0", "RST1", "RST2", "RST3"), reset_mode("SYNC")),
    "ALU54B": (("RST0", "RST1", "RST2", "RST3"), reset_mode("SYNC")),
    "FIFO16KD": (("RST", "RPRST"), ALWAYS),
    "CLKDIVF": (("RST",), ALWAYS),
    "PCSCLKDIV": (("RST",), ALWAYS),
    "ECLKSYNCB": (("STOP",), ALWAYS),
    "DCCA": (("CE",), ALWAYS),
    "EHXPLLL": (("RST", "STDBY"), ALWAYS),
    "DELAYF": (("LOADN",), ALWAYS),
    "DLLDELD": (("LOADN",), ALWAYS),
    "DDRDLLA": (("RST",), ALWAYS),
    "DQSBUFM": (("RST",), ALWAYS),
    "GSR": (("GSR",), ALWAYS),
    "SGSR": (("GSR",), ALWAYS),
    "IFS1P3BX": (("PD",), ALWAYS),
    "IFS1P3DX": (("CD",), ALWAYS),
    "OFS1P3BX": (("PD",), ALWAYS),
    "OFS1P3DX": (("CD",), ALWAYS),
    "FD1P3BX": (("PD",), ALWAYS),
    "FD1P3DX": (("CD",), ALWAYS),
    "FD1S3BX": (("PD",), ALWAYS),
    "FD1S3DX": (("CD",), ALWAYS),
    "$adff": (("ARST",), ALWAYS),
    "$adffe": (("ARST",), ALWAYS),
    "$aldff": (("ALOAD",), ALWAYS),
    "$aldffe": (("ALOAD",), ALWAYS),
    "$dffsr": (("SET", "CLR"), ALWAYS),
    "$dffsre": (("SET", "CLR"), ALWAYS),
    "$adlatch": (("ARST", "EN"), ALWAYS),
    "$dlatch": (("EN",), ALWAYS),
    "$dlatchsr": (("SET", "CLR", "EN"), ALWAYS),
    "$sr": (("SET", "CLR"), ALWAYS),
}
for ddr in ("IDDRX1F", "IDDRX2F", "IDDR71B", "IDDRX2DQA", "ODDRX1F", "ODDRX2F", "ODDR71B", "OSHX2A",
            "TSHX2DQA", "TSHX2DQSA", "ODDRX2DQA", "ODDRX2DQSB"):
    ASYNC_PINS[ddr] = (("RST",), ALWAYS)


def async_pins(cell):
    """Names of the asynchronous control pins of a cell."""
    kind = cell["type"]
    if kind in ASYNC_PINS:
        pins, active = ASYNC_PINS[kind]
        return [pin for pin in pins if active(cell.get("parameters", {}))]
    gate = re.match(r"^\$_(DFF|DFFE|ALDFF|ALDFFE|DFFSR|DFFSRE|DLATCH|DLATCHSR|SR)_", kind)
    if gate:
        return [pin for pin in ("R", "S", "L", "E") if pin in cell["connections"]
                and not (gate.group(1) in ("DFFE", "DFFSRE", "ALDFFE") and pin == "E")]
    return []


def is_combinational(kind):
    return kind in COMBINATIONAL or (kind.startswith("$") and not YOSYS_SEQUENTIAL.match(kind))


class Netlist:
    def __init__(self, module):
        for section in ("ports", "cells", "netnames"):
            if section not in module:
                raise ValueError(f"no '{section}' section in the top module")
        self.cells = module["cells"]
        self.driver = {}
        self.ports = {}
        for name, port in module["ports"].items():
            if port.get("direction") in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    self.ports[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name
        for name, cell in self.cells.items():
            if "type" not in cell or "connections" not in cell or "port_directions" not in cell:
                raise ValueError(f"cell {name} has no type, connections or port directions")
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index, net))
        self.registers = self.group_registers(module["netnames"])
        self.cones = {}

    @staticmethod
    def design_name(net):
        """A name from the RTL, not one that yosys made up after mapping."""
        attributes = net.get("attributes", {})
        return not net.get("hide_name", 0) and ("hdlname" in attributes or
                                               "share/yosys" not in attributes.get("src", "share/yosys"))

    def flop_source(self, bit):
        """The always block of the flip-flop behind a bit, or None for any other driver."""
        if bit not in self.driver:
            return None
        cell = self.cells[self.driver[bit][0]]
        if cell["type"] != "TRELLIS_FF" and not YOSYS_SEQUENTIAL.match(cell["type"]):
            return None
        return cell.get("attributes", {}).get("src", self.driver[bit][0]).split("|")[0]

    def group_registers(self, netnames):
        """Register name and bit index of every flip-flop output bit."""
        candidates = []
        for name, net in netnames.items():
            # Bits that synthesis tied to a constant are left out of the register.
            bits = [(index, bit) for index, bit in enumerate(net["bits"]) if isinstance(bit, int)]
            if not bits or not self.design_name(net):
                continue
            sources = {self.flop_source(bit) for _, bit in bits}
            if None in sources or len(sources) != 1:
                continue
            hdlname = net.get("attributes", {}).get("hdlname")
            depth = hdlname.count(" ") if hdlname else name.count(".")
            candidates.append((depth, len(bits), name, bits))
        registers = {}
        for depth, width, name, bits in sorted(candidates):
            for index, bit in bits:
                registers[bit] = (name, index, width)
        return registers

    def net_name(self, bit):
        named = [(name, index, net) for name, index, net in self.names.get(bit, []) if self.design_name(net)]
        if not named:
            named = self.names.get(bit, [])
        if not named:
            return f"bit {bit}"
        name, index, net = min(named, key=lambda entry: (len(entry[0]), entry[0]))
        return f"{name}[{index}]" if len(net["bits"]) > 1 else name

    def cone(self, bit):
        """Sources of a bit: register bits, ports and other cell outputs, and whether logic sits between."""
        if bit in self.cones:
            return self.cones[bit]
        registers, others, through_logic = set(), set(), False
        stack, seen = [bit], set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in self.driver:
                name, pin = self.driver[current]
                cell = self.cells[name]
                if is_combinational(cell["type"]):
                    through_logic = True
                    for input_pin, bits in cell["connections"].items():
                        if cell["port_directions"].get(input_pin) == "input":
                            stack.extend(bits)
                elif current in self.registers:
                    registers.add(current)
                else:
                    others.add(f"{cell['type']} {name} {pin}")
            elif current in self.ports:
                others.add(f"port {self.ports[current]}")
            else:
                raise ValueError(f"net {self.net_name(current)} has no driver")
        self.cones[bit] = (registers, others, through_logic)
        return self.cones[bit]


def main():
    parser = argparse.ArgumentParser(description=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="JSON netlist written by yosys (write_json or synth_ecp5 -json)")
    parser.add_argument("--top", default="brachiopod_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        if args.top not in modules:
            sys.exit(f"FAIL no module {args.top} in {args.netlist}")
        netlist = Netlist(modules[args.top])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"FAIL {args.netlist} cannot be read: {error!r}")

    # ASYNCHRONOUS CONTROLS
    controls = {}
    for name, cell in netlist.cells.items():
        for pin in async_pins(cell):
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, int):
                    controls.setdefault(bit, []).append(f"{cell['type']} {name} {pin}")
    if not controls:
        sys.exit(f"FAIL no asynchronous control driven by a net in {args.top}, nothing was checked")

    # DECODES OF ONE REGISTER
    failures = 0
    for bit, pins in sorted(controls.items()):
        try:
            registers, _, through_logic = netlist.cone(bit)
        except ValueError as error:
            sys.exit(f"FAIL {error}")
        if not through_logic:
            continue
        by_register = {}
        for source in registers:
            name, index, width = netlist.registers[source]
            if width > 1:
                by_register.setdefault(name, set()).add(index)
        for register, indices in sorted(by_register.items()):
            if len(indices) < 2:
                continue
            failures += 1
            listed = ", ".join(f"{register}[{index}]" for index in sorted(indices))
            shown = ", ".join(sorted(pins)[:3]) + (f" and {len(pins) - 3} more" if len(pins) > 3 else "")
            print(f"FAIL {netlist.net_name(bit)} decodes {listed} and drives asynchronous inputs: {shown}")

    if failures:
        sys.exit(1)
    print(f"PASS {len(controls)} asynchronous control nets, none decoded from two bits of one register")


if __name__ == "__main__":
    main()
