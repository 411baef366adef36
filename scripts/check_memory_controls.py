#!/usr/bin/env python3
"""Memory macro controls of the lane come from registers without asynchronous reset or set, and at the top no
register behind a lane memory's inputs is reset or set between clock edges."""

import argparse
import atexit
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

CONTROL_PINS = ["A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"]
BIST_PINS = ["A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
             "B_BIST_EN", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN"]

# Register cells and their asynchronous pins
ASYNC_PINS = {
    "$ff": [],
    "$dff": [],
    "$dffe": [],
    "$sdff": [],
    "$sdffe": [],
    "$sdffce": [],
    "$dlatch": [],
    "$adff": ["ARST"],
    "$adffe": ["ARST"],
    "$adlatch": ["ARST"],
    "$aldff": ["ALOAD"],
    "$aldffe": ["ALOAD"],
    "$dffsr": ["SET", "CLR"],
    "$dffsre": ["SET", "CLR"],
    "$dlatchsr": ["SET", "CLR"],
    "$sr": ["SET", "CLR"],
}
ADDRESS_DATA_PINS = ["A_ADDR", "B_ADDR", "A_DIN", "B_DIN", "A_BM", "B_BM"]
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", ["GATE", "SCE"])}
FIFO_SKIPPED = "a reset empties the FIFO and its entries are written again before they are read"
COMBINATIONAL = {
    "$buf", "$pos", "$neg", "$not", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$bweqx",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$fa", "$macc", "$macc_v2",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$concat", "$slice", "$lut", "$sop",
}


def fail(text):
    print(f"check_memory_controls: FAIL: {text}")
    sys.exit(1)


def sources(rtl, top):
    files = [os.path.join(rtl, "pce_lane.sv")]
    files += sorted(glob.glob(os.path.join(rtl, "lane_*.sv")))
    files += [os.path.join(rtl, name) for name in ("pce_sram_sp.sv", "pce_sram_tp.sv", "pce_clock_gate.sv")]
    if top == "pce_top":
        files += [os.path.join(rtl, name) for name in ("pce_top.sv", "pce_reset_sync.sv")]
        files += sorted(glob.glob(os.path.join(rtl, "top_*.sv")))
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    return files


def macro_models(files):
    pdk = os.environ.get("PDK_ROOT", "")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"\b(RM_IHPSG13_\w+)\s+\w+\s*\(", handle.read()))
    if not names:
        fail("no memory macro is instantiated in the lane RTL")
    models = []
    for name in sorted(names):
        model = os.path.join(kit, name + ".v")
        if not os.path.isfile(model):
            fail(f"missing {model}")
        models.append(model)
    return models


def run_yosys(libraries, commands, top, netlist, log, keep):
    for stale in (netlist, log):
        if os.path.exists(stale):
            os.remove(stale)
    script = "; ".join(libraries + commands + [f"write_json {netlist}"])
    work = os.path.dirname(netlist)
    yosys = os.environ.get("YOSYS", "yosys")
    if shutil.which(yosys) is None:
        fail(f"{yosys} is not on PATH")
    environment = dict(os.environ, TMPDIR=work)
    result = subprocess.run([yosys, "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        try:
            with open(log) as handle:
                lines = [line for line in handle if re.search(r"\berror\b", line, re.IGNORECASE)]
            print("".join(lines[:10]), end="")
        except OSError:
            pass
        fail(f"Yosys exit status {result.returncode}" + (f", log {log}" if keep else ", give a work folder to keep its log"))
    try:
        with open(netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {netlist}: {error}")
    if top not in design.get("modules", {}):
        fail(f"{netlist} has no module {top}")
    return design


def elaborate(rtl, top, work, keep):
    files = sources(rtl, top)
    models = macro_models(files)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    clock_gate = os.path.join(root, "tb", "scan", "sg13g2_slgcp_1.v")
    if not os.path.isfile(clock_gate):
        fail(f"missing {clock_gate}")

    # The kit's macro models parse only with FUNCTIONAL defined, and -lib keeps them and the clock gate as black boxes.
    libraries = ["read_verilog -DFUNCTIONAL -lib " + " ".join(models), "read_verilog -lib " + clock_gate]
    netlist = os.path.join(work, top + ".json")
    design = run_yosys(libraries, [
        f"read_slang --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
    ], top, netlist, os.path.join(work, f"yosys_{top}.log"), keep)
    if top != "pce_top":
        return design["modules"][top]

    # Functional mode. Yosys ties no port of the top, so test_mode is tied low in the graph and its
    # muxes are folded.
    module = design["modules"][top]
    if "test_mode" not in module["ports"]:
        fail(f"{top} has no port test_mode")
    low = {bit: "0" for bit in module["ports"]["test_mode"]["bits"] if isinstance(bit, int)}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [low.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]
    del module["ports"]["test_mode"]
    tied = os.path.join(work, top + "_test_mode_low.json")
    with open(tied, "w") as handle:
        json.dump(design, handle)
    folded = os.path.join(work, top + "_functional.json")
    # The graph holds the black boxes' own modules, so it is read without the libraries.
    design = run_yosys([], [f"read_json {tied}", "opt_expr", "opt_clean"], top, folded,
                       os.path.join(work, f"yosys_{top}_functional.log"), keep)
    return design["modules"][top]


class Netlist:

    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.names = {}
        self.drivers = {}

        # net names, public ones first
        for name, net in sorted(module.get("netnames", {}).items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # drivers
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.drivers[bit] = ("port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) in ("output", "inout"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name)

    def bit_name(self, bit):
        return self.names.get(bit, f"net {bit}")

    # The front end names a register's cell after the variable it drives.
    def register_name(self, name, bits):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        return ", ".join(sorted(self.bit_name(bit) for bit in bits))

    def cell_inputs(self, cell):
        directions = cell.get("port_directions", {})
        bits = []
        for pin, connected in cell["connections"].items():
            if directions.get(pin, "input") == "input":
                bits += [bit for bit in connected if isinstance(bit, int)]
        return bits

    def async_bits(self, reset_port):
        bits = set()
        for cell in self.cells.values():
            for pin in ASYNC_PINS.get(cell["type"], []):
                bits.update(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))
        if reset_port not in self.ports:
            fail(f"the design has no port {reset_port}")
        bits.update(bit for bit in self.ports[reset_port]["bits"] if isinstance(bit, int))
        return bits

    # registers and other sources behind a pin, through combinational cells
    def fan_in(self, bits):
        registers = {}
        others = set()
        visited = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                others.add(f"undriven {self.bit_name(bit)}")
                continue
            kind, name = driver
            if kind == "port":
                others.add(f"input port {name}")
                continue
            cell = self.cells[name]
            if cell["type"] in ASYNC_PINS:
                registers.setdefault(name, set()).add(bit)
            elif cell["type"] in COMBINATIONAL:
                pending += self.cell_inputs(cell)
            else:
                others.add(f"output of {cell['type']} {name}")
        return registers, others, visited

    def register_bits(self, name):
        return [bit for bit in self.cells[name]["connections"].get("Q", []) if isinstance(bit, int)]

    # Data, enable and synchronous reset inputs of a register, and the enables of the clock gates
    # on its clock
    def register_cone(self, name):
        cell = self.cells[name]
        bits = []
        for pin, connected in cell["connections"].items():
            if pin not in ("CLK", "Q") and pin not in ASYNC_PINS[cell["type"]]:
                bits += [bit for bit in connected if isinstance(bit, int)]
        pending = [bit for bit in cell["connections"].get("CLK", []) if isinstance(bit, int)]
        visited = set()
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                continue
            gate = self.cells[driver[1]]
            if gate["type"] in CLOCK_GATES:
                clock, enables = CLOCK_GATES[gate["type"]]
                for pin in enables:
                    bits += [bit for bit in gate["connections"].get(pin, []) if isinstance(bit, int)]
                pending += [bit for bit in gate["connections"].get(clock, []) if isinstance(bit, int)]
            elif gate["type"] in COMBINATIONAL:
                pending += self.cell_inputs(gate)
            else:
                bits.append(bit)
        return bits

    # What makes a net change between clock edges: an input port, or a register with an
    # asynchronous reset or set, behind it through combinational cells
    def changes_between_edges(self, bits):
        causes = set()
        registers, others, _ = self.fan_in(bits)
        for register in registers:
            if async_reset(self.cells[register]):
                causes.add(f"{self.register_name(register, registers[register])} is reset or set asynchronously")
        causes.update(other for other in others if other.startswith(("input port", "undriven")))
        return causes


def constant(bits):
    return all(not isinstance(bit, int) for bit in bits)


def async_reset(cell):
    for pin in ASYNC_PINS[cell["type"]]:
        bits = cell["connections"].get(pin, [])
        if not constant(bits):
            return pin
    return None


def lane_pass(rtl, work, keep, reset):
    top = "pce_lane"
    netlist = Netlist(elaborate(rtl, top, work, keep))
    macros = sorted(name for name, cell in netlist.cells.items() if cell["type"].startswith("RM_IHPSG13_"))
    if not macros:
        fail(f"no memory macro in {top} after elaboration")
    reset_bits = netlist.async_bits(reset)

    pins = 0
    failed = 0
    for name in macros:
        cell = netlist.cells[name]
        connections = cell["connections"]
        checked = [pin for pin in CONTROL_PINS if pin in connections]
        checked += [pin for pin in BIST_PINS if pin in connections and not constant(connections[pin])]
        if "A_MEN" not in checked:
            fail(f"{name} ({cell['type']}) has no A_MEN pin")
        for pin in checked:
            pins += 1
            bits = connections[pin]
            if constant(bits):
                print(f"PASS {name}.{pin}: constant")
                continue
            registers, others, visited = netlist.fan_in(bits)
            problems = []
            resets = []
            for register in sorted(registers):
                reset_pin = async_reset(netlist.cells[register])
                if reset_pin:
                    resets.append(f"{netlist.register_name(register, registers[register])} ({netlist.cells[register]['type']} {reset_pin})")
            if resets:
                problems.append("asynchronous reset or set on " + ", ".join(resets))
            for bit in sorted(visited & reset_bits, key=netlist.bit_name):
                problems.append(f"reset net {netlist.bit_name(bit)} reaches the pin")
            problems += sorted(other for other in others if other != f"input port {reset}")
            sources = ", ".join(sorted(netlist.register_name(register, registers[register]) for register in registers))
            if problems:
                failed += 1
                print(f"FAIL {name}.{pin}: " + "; ".join(problems))
            else:
                print(f"PASS {name}.{pin}: {sources}")

    print(f"check_memory_controls {top} ({pins} pins): {failed} failed")
    return failed


def top_pass(rtl, work, keep, reset):
    top = "pce_top"
    netlist = Netlist(elaborate(rtl, top, work, keep))
    if reset not in netlist.ports:
        fail(f"{top} has no port {reset}")
    macros = sorted(name for name, cell in netlist.cells.items() if cell["type"].startswith("RM_IHPSG13_"))
    lane_macros = [name for name in macros if re.match(r"u_lane\d+\.", name)]
    for name in macros:
        if name.startswith("u_out_fifo."):
            print(f"SKIP {name}: {FIFO_SKIPPED}")
        elif name not in lane_macros:
            fail(f"memory macro {name} is neither a lane's nor the output FIFO's")
    if not lane_macros:
        fail(f"no lane memory macro in {top} after elaboration")

    # Memory input registers, and what else drives the pins
    reset_bits = netlist.async_bits(reset)
    failures = {}
    inputs = {}
    for name in lane_macros:
        connections = netlist.cells[name]["connections"]
        checked = [pin for pin in CONTROL_PINS + ADDRESS_DATA_PINS if pin in connections]
        checked += [pin for pin in BIST_PINS if pin in connections]
        for pin in checked:
            if constant(connections[pin]):
                continue
            registers, others, visited = netlist.fan_in(connections[pin])
            for register in registers:
                inputs.setdefault(register, set()).add(f"{name}.{pin}")
            problems = sorted(others)
            problems += [f"reset net {netlist.bit_name(bit)}, which changes between clock edges, reaches the pin"
                         for bit in sorted(visited & reset_bits, key=netlist.bit_name) if netlist.changes_between_edges([bit])]
            if problems:
                failures[f"{name}.{pin}"] = "; ".join(problems)

    # Source registers, through data, enable and clock gate cones
    feeds = {register: set() for register in inputs}
    for register in inputs:
        registers, _, _ = netlist.fan_in(netlist.register_cone(register))
        for source in registers:
            feeds.setdefault(source, set()).add(register)

    # A register reset or set from a net that changes between clock edges can take a memory input
    # register with it part way through an access.
    for register in sorted(feeds):
        cell = netlist.cells[register]
        item = netlist.register_name(register, netlist.register_bits(register))
        for pin in ASYNC_PINS[cell["type"]]:
            bits = cell["connections"].get(pin, [])
            causes = netlist.changes_between_edges(bits)
            if not causes:
                continue
            if register in inputs:
                role = "drives " + ", ".join(sorted(inputs[register]))
            else:
                fed = sorted(netlist.register_name(name, netlist.register_bits(name)) for name in feeds[register])
                role = "feeds " + ", ".join(fed[:3]) + (f" and {len(fed) - 3} more" if len(fed) > 3 else "")
            failures[item] = (f"{cell['type']} {pin} on {netlist.bit_name(bits[0])}, which changes between clock edges "
                              f"({', '.join(sorted(causes))}); {role}")
            break

    for item in sorted(failures):
        print(f"FAIL {item}: {failures[item]}")
    print(f"check_memory_controls {top} ({len(feeds)} registers): {len(failures)} failed")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="?", default="rtl", help="RTL folder (default rtl)")
    parser.add_argument("work", nargs="?", help="folder for the netlists and logs (default a temporary one)")
    parser.add_argument("--reset", default="rst_n", help="reset port of the lane and the top")
    arguments = parser.parse_args()

    if arguments.work:
        os.makedirs(arguments.work, exist_ok=True)
        work = arguments.work
    else:
        work = tempfile.mkdtemp(prefix="memory_controls.")
        atexit.register(shutil.rmtree, work, ignore_errors=True)
    keep = bool(arguments.work)
    failed = lane_pass(arguments.rtl, work, keep, arguments.reset)
    failed += top_pass(arguments.rtl, work, keep, arguments.reset)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
