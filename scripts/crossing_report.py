#!/usr/bin/env python3
"""Clock domain crossing report."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BOUNDS = ROOT / "constraints" / "crossings.csv"
CLOCK_NAMES = ["clk_core", "clk_capture", "clk_tx", "eclk_tx", "spi_sck"]
PLL_OUTPUTS = {"CLKOP": "clk_core", "CLKOS": "eclk_tx", "CLKOS2": "clk_capture"}
METHODS = {"synchronizer", "reset", "ram", "bounded"}
PINS = ["bcr"]

# spi_sck runs only inside a frame, and chip select and the board reset set its registers
# between frames by the host's protocol
RESET_CHECK_SKIPPED = {"spi_sck"}

# cells that pass a clock on
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "TRELLIS_ECLKBUF": "ECLKI", "ECLKSYNCB": "ECLKI",
                 "ECLKBRIDGECS": "CLK0"}

# clock pins of registers and the cells that make clocks
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "CLK0"}
CLOCK_SOURCES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF"}

# cells that neither store nor pass data in the fabric
BOUNDARY = {"TRELLIS_IO", "EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF",
            "ECLKBRIDGECS", "DQSBUFM", "DDRDLL", "DLLDELD", "GSR", "JTAGG", "OSCG", "USRMCLK", "SEDGA",
            "DTR", "EXTREFB", "DCUA", "PCSCLKDIV"}

# SDF lines
SDF_TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(ps|ns)\)$")
SDF_INSTANCE = re.compile(r"^\(INSTANCE\s*(.*)\)$")
SDF_TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
SDF_IOPATH = re.compile(rf"^\(IOPATH\s+(\S+)\s+(\S+)\s+{SDF_TRIPLE}\s+{SDF_TRIPLE}\)$")
SDF_INTERCONNECT = re.compile(rf"^\(INTERCONNECT\s+(\S+)\s+(\S+)\s+{SDF_TRIPLE}\s+{SDF_TRIPLE}\)$")


class InputError(Exception):
    pass


def log(text):
    print(text, file=sys.stderr)


def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_split_pin(text):
    # the last unescaped divider separates the port
    divider = -1
    index = 0
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "/":
            divider = index
        index += 1
    if divider < 0:
        raise InputError(f"SDF pin without divider: {text}")
    return sdf_unescape(text[:divider]), text[divider + 1:]


def triples(match, first):
    values = [float(match.group(first + k)) for k in range(6)]
    return min(values[0], values[3]), max(values[2], values[5])


def read_sdf(path):
    if not path.is_file():
        raise InputError(f"{path}: missing (nextpnr writes it with --sdf)")
    scale = None
    instance = None
    arcs = defaultdict(list)
    wires = {}
    for number, raw in enumerate(path.open(errors="replace"), 1):
        line = raw.strip()
        if line.startswith("(TIMESCALE"):
            match = SDF_TIMESCALE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
        elif line.startswith("(INSTANCE"):
            match = SDF_INSTANCE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            instance = sdf_unescape(match.group(1).strip())
        elif line.startswith("(IOPATH"):
            match = SDF_IOPATH.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            low, high = triples(match, 3)
            arcs[instance].append((match.group(1), match.group(2), low, high))
        elif line.startswith("(INTERCONNECT"):
            match = SDF_INTERCONNECT.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            low, high = triples(match, 3)
            wires[sdf_split_pin(match.group(1)) + sdf_split_pin(match.group(2))] = (low, high)
    if scale is None:
        raise InputError(f"{path}: no TIMESCALE")
    if not wires:
        raise InputError(f"{path}: no INTERCONNECT delays")
    arcs = {cell: [(a, b, low * scale, high * scale) for a, b, low, high in entries]
            for cell, entries in arcs.items()}
    wires = {key: (low * scale, high * scale) for key, (low, high) in wires.items()}
    return arcs, wires


def read_bounds(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = []
    with path.open(newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    expected = ["from_clock", "to_clock", "destination", "min_ns", "max_ns", "method"]
    if reader.fieldnames != expected:
        raise InputError(f"{path}: header must be {','.join(expected)}")
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None for value in row.values()):
            raise InputError(f"{path}: row {number} has the wrong number of fields")
        bound = {key: row[key].strip() for key in expected}
        if bound["method"] not in METHODS:
            raise InputError(f"{path}: row {number} method '{bound['method']}' not one of {sorted(METHODS)}")
        for key in ("min_ns", "max_ns"):
            if bound[key] == "none":
                bound[key] = None
            else:
                try:
                    bound[key] = float(bound[key])
                except ValueError:
                    raise InputError(f"{path}: row {number} {key} '{row[key]}' is neither a number nor none")
        if bound["method"] == "bounded" and bound["max_ns"] is None:
            raise InputError(f"{path}: row {number} is bounded but has no max_ns")
        bound["pattern"] = glob_regex(bound["destination"])
        bound["row"] = number
        rows.append(bound)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def glob_regex(pattern):
    # only * and ? are wildcards, so generate brackets match as written
    parts = [".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern]
    return re.compile("^" + "".join(parts) + "$")


def names_by_bit(module):
    # every name of each net bit
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    return names


class Design:
    def __init__(self, path):
        if not path.is_file():
            raise InputError(f"{path}: missing")
        try:
            data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise InputError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module.get("cells", {})
        if not self.cells:
            raise InputError(f"{path}: no cells")
        unplaced = [name for name, cell in self.cells.items()
                    if "NEXTPNR_BEL" not in cell.get("attributes", {})
                    and any(cell.get("connections", {}).values())]
        if unplaced:
            raise InputError(f"{path}: {len(unplaced)} cells without a placement, for example {unplaced[0]}")

        # nets by bit
        self.names = names_by_bit(module)
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        names = self.names.get(bit, [])
        public = [name for name in names if not name.startswith("$")]
        return min(public or names or [f"net{bit}"], key=len)


def top_module(path):
    # the top module of a synthesized netlist
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    modules = [m for m in data.get("modules", {}).values() if not m.get("attributes", {}).get("blackbox")]
    module = next((m for m in modules if m.get("attributes", {}).get("top")), None)
    if module is None:
        raise InputError(f"{path}: no top module")
    return module


def read_netlist(path, design):
    # every name of each flip-flop output in the synthesized netlist
    module = top_module(path)
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    aliases = {}
    for name, cell in module.get("cells", {}).items():
        if cell.get("type") == "TRELLIS_FF":
            bits = cell.get("connections", {}).get("Q", [])
            aliases[name] = sorted(names.get(bits[0], [])) if bits else []
    missing = [name for name, cell in design.cells.items() if cell["type"] == "TRELLIS_FF" and name not in aliases]
    if missing:
        raise InputError(f"{path}: flip-flop {missing[0]} of the placed design is not in it, so the files do not match")
    return aliases


class ResetNetlist:
    """The synthesized netlist, for the reset assertion check."""

    def __init__(self, path):
        module = top_module(path)
        self.cells = module.get("cells", {})
        # A flip-flop without REGSET marks a cut-down netlist. SRMODE cannot serve, because yosys
        # leaves it out on every flip-flop without a reset (its default is LSR_OVER_CE).
        flops = {name: cell for name, cell in self.cells.items() if cell.get("type") == "TRELLIS_FF"}
        bare = [name for name, cell in flops.items()
                if "REGSET" not in cell.get("parameters", {}) or "port_directions" not in cell]
        if not any("SRMODE" in cell.get("parameters", {}) for cell in flops.values()):
            bare = bare or ["every flip-flop"]
        if bare or not any(cell.get("type") == "LUT4" for cell in self.cells.values()):
            raise InputError(f"{path}: the reset check needs the whole synthesized netlist, with the flip-flop "
                             f"modes and the LUTs{f' ({bare[0]} has no mode)' if bare else ''}")
        self.names = names_by_bit(module)
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.sinks[bit].append((name, port))

    def pin(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port)
        return bits[0] if bits else None

    def net_name(self, bit):
        names = self.names.get(bit, [])
        public = [name for name in names if not name.startswith("$")]
        return min(public or names or [f"net{bit}"], key=len)

    def clock_name(self, bit):
        for alias in self.names.get(bit, []):
            plain = re.sub(r"^\$glbnet\$", "", alias)
            if plain in CLOCK_NAMES:
                return plain
        return self.net_name(bit)


def lut_output(netlist, cell, values):
    # a LUT4 output is known when every unknown input leaves it the same
    init = str(netlist.cells[cell].get("parameters", {}).get("INIT", ""))
    if not re.fullmatch(r"[01]{16}", init):
        raise InputError(f"{cell}: LUT4 INIT '{init}' is not 16 binary digits")
    table = [int(digit) for digit in reversed(init)]
    inputs = []
    for port in "ABCD":
        bit = netlist.pin(cell, port)
        inputs.append(int(bit) if bit in ("0", "1") else values.get(bit))
    outputs = {table[index] for index in range(16)
               if all(value is None or (index >> k) & 1 == value for k, value in enumerate(inputs))}
    return outputs.pop() if len(outputs) == 1 else None


def reset_assertion(netlist):
    """Registers that an asynchronously asserted reset reaches without resetting them.

    A register whose data or enable sees a reset that asserts without a clock edge can decide
    apart from the registers that the reset clears, so such a reset may reach only reset pins
    and registers that it clears, which includes the first stage of a synchronizer.
    """
    cells = netlist.cells
    combinational = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
    reset_ports = {"LSR", "RST", "RSTA", "RSTB"}
    known = combinational | {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "IDDRX1F", "ODDRX1F", "ODDRX2F",
                             "DELAYF", "TRELLIS_IO", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "$_TBUF_", "$scopeinfo",
                             "TRELLIS_DPR16X4", "DCCA", "OFS1P3DX"}
    unknown = sorted({cell["type"] for cell in cells.values() if cell["type"] not in known})
    if unknown:
        raise InputError(f"reset check: cell type {unknown[0]} is not supported")
    sources = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"
               and cell.get("parameters", {}).get("SRMODE") == "ASYNC"
               and isinstance(netlist.pin(name, "LSR"), int)]
    rows = []
    checked = 0
    skipped = defaultdict(int)
    for source in sorted(sources):
        output = netlist.pin(source, "Q")
        clock = netlist.pin(source, "CLK")
        clock_name = netlist.clock_name(clock)

        # follow the output through the logic
        reached = []
        seen = set()
        stack = [output]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell, port in netlist.sinks.get(bit, []):
                if cells[cell]["type"] in combinational:
                    for out_port, bits in cells[cell]["connections"].items():
                        if cells[cell].get("port_directions", {}).get(out_port) == "output":
                            stack += [b for b in bits if isinstance(b, int)]
                else:
                    reached.append((cell, port))
        if clock_name in RESET_CHECK_SKIPPED:
            skipped[clock_name] += 1
            continue
        checked += 1

        # constants with the reset asserted
        asserted = 1 if cells[source].get("parameters", {}).get("REGSET") == "SET" else 0
        values = {output: asserted}
        work = [output]
        while work:
            bit = work.pop()
            for cell, port in netlist.sinks.get(bit, []):
                if cells[cell]["type"] != "LUT4":
                    continue
                result = netlist.pin(cell, "Z")
                if result not in values:
                    value = lut_output(netlist, cell, values)
                    if value is not None:
                        values[result] = value
                        work.append(result)

        def level(bit):
            return int(bit) if bit in ("0", "1") else values.get(bit)

        source_reset = netlist.pin(source, "LSR")
        for cell, port in sorted(set(reached)):
            kind = cells[cell]["type"]
            parameters = cells[cell].get("parameters", {})
            if port in reset_ports or port.startswith("CLK") or port in ("SCLK", "ECLK"):
                continue
            if kind == "TRELLIS_FF":
                if netlist.pin(cell, "CLK") != clock:
                    continue
                if parameters.get("SRMODE") == "ASYNC" and netlist.pin(cell, "LSR") == source_reset:
                    continue
                reset_level = level(netlist.pin(cell, "LSR"))
                if reset_level is not None and reset_level ^ (parameters.get("LSRMUX") == "INV") == 1:
                    continue
                enable = 1 if netlist.pin(cell, "CE") is None else level(netlist.pin(cell, "CE"))
                if enable is not None and parameters.get("CEMUX") == "INV":
                    enable ^= 1
                if enable == 1 and level(netlist.pin(cell, "DI")) is not None:
                    continue
                destination = netlist.net_name(netlist.pin(cell, "Q"))
                problem = "held by the reset" if enable == 0 else "not cleared by the reset"
            else:
                clocks = [netlist.pin(cell, p) for p in ("CLKA", "CLKB", "CLK0", "CLK", "SCLK")]
                if clock not in clocks:
                    continue
                destination = cell
                problem = f"reaches a {kind} input"
            rows.append({"reset": netlist.net_name(output), "clock": clock_name, "destination": destination,
                         "pin": port, "problem": problem})
    return {"checked": checked, "skipped": dict(skipped), "rows": rows}


def parameter_int(cell, key, default=0):
    value = cell.get("parameters", {}).get(key)
    if value is None:
        return default
    value = str(value).strip()
    return int(value, 2) if re.fullmatch(r"[01]+", value) and len(value) > 8 else int(value)


class Crossings:
    def __init__(self, design, arcs, wires, pins, netlist=None):
        self.netlist = netlist
        self.design = design
        self.arcs = arcs
        self.wires = wires
        self.pins = pins
        self.clock_memo = {}
        self.registers = {}
        self.sources = {}
        self.endpoints = []
        self.internal = []
        self.dedicated = set()
        self.classify()

    # name the clock on a clock pin
    def clock(self, bit):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        design = self.design
        chain = []
        root = None
        current = bit
        while current is not None and current not in chain:
            chain.append(current)
            driver = design.driver.get(current)
            if driver is None:
                break
            cell = design.cells[driver[0]]
            if cell["type"] in CLOCK_BUFFERS:
                current = design.bit(driver[0], CLOCK_BUFFERS[cell["type"]])
                continue
            root = (cell["type"], driver[1], driver[0])
            break

        name = None
        if root and root[0] == "CLKDIVF":
            name = "clk_tx"
        for current in chain:
            if name:
                break
            for alias in design.names.get(current, []):
                plain = re.sub(r"^\$glbnet\$", "", alias)
                plain = re.sub(r"\$.*$", "", plain)
                if plain in CLOCK_NAMES:
                    name = plain
                    break
        if not name and root and root[0] == "EHXPLLL":
            name = PLL_OUTPUTS.get(root[1])
        if not name and root and root[0] == "TRELLIS_IO":
            name = design.cells[root[2]].get("attributes", {}).get("hdlname", root[2].split("$")[0])
        if not name:
            name = design.net_name(chain[-1]) if chain else "unclocked"
        self.clock_memo[bit] = name
        return name

    def domain(self, cell_name, clock_port, inverted):
        bit = self.design.bit(cell_name, clock_port)
        if bit is None:
            return None
        return (self.clock(bit), "fall" if inverted else "rise")

    def aliases(self, cell_name):
        names = [self.display(cell_name)]
        cell = self.design.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            names.append(self.design.net_name(self.design.bit(cell_name, "Q")))
            if self.netlist:
                names += self.netlist.get(cell_name, [])
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            names += [self.design.net_name(bit) for port, bits in sorted(cell["connections"].items())
                      if port.startswith("RXDATA") for bit in bits if isinstance(bit, int)]
        return list(dict.fromkeys(names))

    def display(self, cell_name):
        cell = self.design.cells[cell_name]
        if cell["type"] != "TRELLIS_FF":
            return cell_name
        base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        bit = self.design.bit(cell_name, "Q")
        names = self.design.names.get(bit, []) + (self.netlist or {}).get(cell_name, [])
        for alias in names:
            if re.sub(r"\[\d+\]$", "", alias) == base:
                return alias
        return cell_name

    def add_register(self, name, outputs, inputs, domain_of):
        self.registers[name] = domain_of
        cell = self.design.cells[name]
        connections = cell.get("connections", {})
        for port in outputs:
            if port in connections and connections[port] and isinstance(connections[port][0], int):
                self.sources[(name, port)] = domain_of(port)
        for port, kind in inputs:
            bits = connections.get(port, [])
            if bits and isinstance(bits[0], int):
                self.endpoints.append((name, port, kind, domain_of(port)))

    def classify(self):
        design = self.design
        for name, cell in design.cells.items():
            kind = cell["type"]
            parameters = cell.get("parameters", {})
            ports = [port for port, bits in cell.get("connections", {}).items() if bits]
            directions = cell.get("port_directions", {})

            if kind == "TRELLIS_FF":
                domain = self.domain(name, "CLK", parameters.get("CLKMUX") == "INV")
                if domain is None:
                    raise InputError(f"{name}: flip-flop without a clock")
                asynchronous = parameters.get("SRMODE") == "ASYNC"
                inputs = [("DI", "data"), ("M", "data"), ("CE", "enable"),
                          ("LSR", "async reset" if asynchronous else "reset")]
                self.add_register(name, ["Q"], inputs, lambda port, d=domain: d)

            elif kind == "DP16KD":
                side_a = self.domain(name, "CLKA", parameters.get("CLKAMUX") == "INV")
                side_b = self.domain(name, "CLKB", parameters.get("CLKBMUX") == "INV")
                wide = 36 in (parameter_int(cell, "DATA_WIDTH_A"), parameter_int(cell, "DATA_WIDTH_B"))

                # a 36-bit RAM writes both data buses on A and reads both on B
                def ram_domain(port, a=side_a, b=side_b, wide=wide):
                    if wide and port.startswith("DO"):
                        return b
                    if wide and port.startswith("DI"):
                        return a
                    side = re.match(r"^[A-Z]+?([AB])\d*$", port)
                    return a if side and side.group(1) == "A" else b
                outputs = [p for p in ports if directions.get(p) == "output"]
                inputs = [(p, "data") for p in ports if directions.get(p) == "input" and not p.startswith("CLK")]
                self.add_register(name, outputs, inputs, ram_domain)
                if side_a and side_b and side_a[0] != side_b[0]:
                    self.internal.append((name, side_a, side_b))

            elif kind in ("IOLOGIC", "SIOLOGIC"):
                if "CLK" not in ports:
                    continue
                domain = self.domain(name, "CLK", parameters.get("CLKIMUX") == "INV")
                outputs = [p for p in ports if p.startswith("RXDATA") or p == "INFF"]
                inputs = [(p, "data") for p in ports if p.startswith(("TXDATA", "TSDATA")) or p == "PADDI"]
                inputs += [(p, "enable" if p == "CE" else "reset") for p in ("CE", "LSR") if p in ports]
                self.add_register(name, outputs, inputs, lambda port, d=domain: d)

            elif kind in ("MULT18X18D", "ALU54B"):
                clocks = [p for p in ("CLK0", "CLK1", "CLK2", "CLK3") if p in ports]
                if not clocks:
                    continue
                domain = self.domain(name, clocks[0], False)
                outputs = [p for p in ports if directions.get(p) == "output"]
                inputs = [(p, "data") for p in ports if directions.get(p) == "input" and not p.startswith("CLK")]
                self.add_register(name, outputs, inputs, lambda port, d=domain: d)

            elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
                domain = self.domain(name, "WCK", parameters.get("WCKMUX") == "INV")
                inputs = [(p, "data") for p in ports if p.startswith(("WD", "WAD", "WRE"))]
                self.add_register(name, ["F"], inputs, lambda port, d=domain: d)

            elif kind == "EHXPLLL" and "LOCK" in ports:
                self.sources[(name, "LOCK")] = ("pll_lock", "rise")

            elif kind in BOUNDARY or kind in ("TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D", "ALU54B"):
                continue
            else:
                raise InputError(f"{name}: cell type {kind} is not supported")

        # named input pins
        for pin in self.pins:
            cells = [name for name, cell in design.cells.items() if cell["type"] == "TRELLIS_IO"
                     and cell.get("attributes", {}).get("hdlname", name.split("$")[0]) == pin]
            if len(cells) != 1 or design.bit(cells[0], "O") is None:
                raise InputError(f"input pin {pin} not found in the placed design")
            self.sources[(cells[0], "O")] = (f"pin:{pin}", "rise")

    def is_comb(self, cell_name):
        cell = self.design.cells[cell_name]
        if cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            return True
        return cell["type"] in ("MULT18X18D", "ALU54B") and cell_name not in self.registers

    def arcs_to(self, cell_name, port):
        cell = self.design.cells[cell_name]
        if cell_name not in self.arcs:
            driven = [p for p, bits in cell["connections"].items()
                      if bits and cell["port_directions"].get(p) == "input"
                      and isinstance(bits[0], int) and self.design.driver.get(bits[0])]
            if driven and cell.get("parameters", {}).get("MODE") != "DPRAM":
                raise InputError(f"SDF has no delay arcs for {cell_name}")
        return [(a, low, high) for a, b, low, high in self.arcs.get(cell_name, []) if b == port]

    def wire(self, bit, sink):
        driver = self.design.driver[bit]
        key = driver + sink

        # the pad reaches its own I/O cell's input register on a fixed path, which nextpnr
        # leaves out of the SDF when no delay line sits in it
        if key not in self.wires and sink[1] == "PADDI" and sink[0] == f"{driver[0]}$IOL" \
                and self.design.cells[driver[0]]["type"] == "TRELLIS_IO":
            self.dedicated.add(sink[0])
            return (0.0, 0.0)
        if key not in self.wires:
            raise InputError(f"SDF has no interconnect {driver[0]}.{driver[1]} -> {sink[0]}.{sink[1]}")
        return self.wires[key]

    def evaluate(self, bit, combine, leaf, memo, prune=None):
        # depth-first over the combinational cone, memoized per net
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.design.driver.get(current)
            if driver is None or not self.is_comb(driver[0]):
                memo[current] = leaf(current, driver)
                continue
            inputs = []
            for port, low, high in self.arcs_to(*driver):
                source = self.design.bit(driver[0], port)
                if source is not None and self.design.driver.get(source):
                    if prune and prune(source):
                        memo.setdefault(source, {})
                    inputs.append((source, port, low, high))
            if expanded:
                active.discard(current)
                memo[current] = combine(driver, inputs, memo, leaf(current, driver))
                continue
            if current in active:
                raise InputError(f"combinational loop through {self.design.net_name(current)}")
            active.add(current)
            stack.append((current, True))
            for source, _, _, _ in inputs:
                if source not in memo:
                    if source in active:
                        raise InputError(f"combinational loop through {self.design.net_name(source)}")
                    stack.append((source, False))
        return memo

    def find(self):
        design = self.design
        clock_to_out = {}
        for (cell, port) in self.sources:
            delays = [high for a, b, low, high in self.arcs.get(cell, []) if b == port and a.startswith(("CLK", "WCK"))]
            clock_to_out[(cell, port)] = max(delays) if delays else 0.0

        # find the domains that reach every net
        domain_memo = {}

        def domain_leaf(bit, driver):
            if driver and driver in self.sources:
                return {self.sources[driver][0]}
            return set()

        def domain_combine(driver, inputs, memo, own):
            result = set(own)
            for source, _, _, _ in inputs:
                result |= memo[source]
            return result

        delay_memo = self.delay_memo = {}
        rows = []
        for cell, port, kind, domain in self.endpoints:
            bit = design.bit(cell, port)
            self.evaluate(bit, domain_combine, domain_leaf, domain_memo)
            foreign = frozenset(d for d in domain_memo[bit] if d != domain[0])
            if not foreign:
                continue

            # trace each foreign source with its delays
            def delay_leaf(net, driver, foreign=foreign):
                if driver and driver in self.sources and self.sources[driver][0] in foreign:
                    return {driver: (0.0, 0.0)}
                return {}

            def delay_combine(driver, inputs, memo, own):
                result = dict(own)
                for source, port_in, low, high in inputs:
                    if not memo[source]:
                        continue
                    wire_low, wire_high = self.wire(source, (driver[0], port_in))
                    for key, (a, b) in memo[source].items():
                        a, b = a + wire_low + low, b + wire_high + high
                        if key in result:
                            result[key] = (min(result[key][0], a), max(result[key][1], b))
                        else:
                            result[key] = (a, b)
                return result

            memo = delay_memo.setdefault(foreign, {})
            self.evaluate(bit, delay_combine, delay_leaf, memo,
                          lambda net, foreign=foreign: not (domain_memo.get(net, foreign) & foreign))
            wire_low, wire_high = self.wire(bit, (cell, port))
            for key, (low, high) in memo[bit].items():
                source_name = self.display(key[0])
                if design.cells[key[0]]["type"] not in ("TRELLIS_FF", "TRELLIS_IO"):
                    source_name = f"{key[0]}.{key[1]}"
                rows.append({
                    "source": source_name, "source_cell": key[0], "source_pin": key[1],
                    "destination": self.display(cell), "destination_cell": cell, "destination_pin": port,
                    "kind": kind, "from": self.sources[key], "to": domain,
                    "clock_to_out": clock_to_out[key],
                    "min": low + wire_low, "max": high + wire_high})
        return rows


def clock_arrival(design, arcs, wires):
    """Spread of the SDF delays from the global buffers to the register clock pins."""
    delays = [delay for (driver, _, _, port), pair in wires.items()
              if design.cells.get(driver, {}).get("type") == "DCCA" and port in CLOCK_PINS for delay in pair]
    silent = sorted({cell["type"] for name, cell in design.cells.items()
                     if cell["type"] in CLOCK_SOURCES and not arcs.get(name)})
    if not delays:
        raise InputError("SDF has no delay from a global buffer to a clock pin")
    return {"pins": len(delays) // 2, "min": min(delays), "max": max(delays), "no_arcs": silent}


def merge(rows):
    merged = {}
    for row in rows:
        key = (row["source_cell"], row["destination_cell"], row["kind"])
        if key in merged:
            old = merged[key]
            old["min"] = min(old["min"], row["min"])
            old["max"] = max(old["max"], row["max"])
            old["clock_to_out"] = max(old["clock_to_out"], row["clock_to_out"])
        else:
            merged[key] = dict(row)
    return sorted(merged.values(), key=lambda r: (r["from"][0], r["to"][0], r["destination"], r["source"]))


def follows_directly(design, crossings, cell, domain):
    # the first flop must feed flops of its own domain and nothing else
    bit = design.bit(cell, "Q")
    sinks = design.sinks.get(bit, [])
    if not sinks:
        return "drives nothing"
    for sink_cell, sink_port in sinks:
        sink = design.cells[sink_cell]
        if sink["type"] != "TRELLIS_FF" or sink_port not in ("DI", "M"):
            return f"drives {sink_cell}.{sink_port}, not a second flop"
        second = crossings.domain(sink_cell, "CLK", sink.get("parameters", {}).get("CLKMUX") == "INV")
        if second != domain:
            return f"second flop {sink_cell} is on {second[0]}"
    return None


def judge(row, bounds, design, crossings):
    for bound in bounds:
        if bound["method"] == "ram":
            continue
        if bound["from_clock"] not in ("*", row["from"][0]) or bound["to_clock"] not in ("*", row["to"][0]):
            continue
        matched = [name for name in crossings.aliases(row["destination_cell"]) if bound["pattern"].match(name)]
        if not matched:
            continue
        row["destination"] = matched[0]
        row["bound_row"] = bound["row"]
        row["method"] = bound["method"]
        low, high = bound["min_ns"], bound["max_ns"]
        row["bound"] = f"{'-' if low is None else f'{low:.1f}'} .. {'-' if high is None else f'{high:.1f}'}"
        problems = []
        if bound["method"] == "synchronizer":
            if row["kind"] != "data":
                problems.append(f"enters the synchronizer at {row['kind']}")
            elif design.cells[row["destination_cell"]]["type"] != "TRELLIS_FF":
                problems.append("synchronizer is not a flip-flop")
            else:
                bit = design.bit(row["destination_cell"], row["destination_pin"])
                if design.driver.get(bit, (None,))[0] != row["source_cell"]:
                    problems.append("synchronizer input passes through logic")
                problem = follows_directly(design, crossings, row["destination_cell"], row["to"])
                if problem:
                    problems.append(problem)
        elif bound["method"] == "reset":
            if row["kind"] != "async reset":
                problems.append(f"reset crossing ends at {row['kind']}, not an asynchronous reset")
        if low is not None and row["min"] < low:
            problems.append(f"min {row['min']:.2f} ns below {low:.2f} ns")
        if high is not None and row["max"] > high:
            problems.append(f"max {row['max']:.2f} ns above {high:.2f} ns")
        row["result"] = "; ".join(problems) if problems else "ok"
        return not problems
    row["bound"] = "-"
    row["method"] = "-"
    row["result"] = "not covered"
    return False


def judge_internal(name, side_a, side_b, bounds):
    for bound in bounds:
        if bound["method"] != "ram":
            continue
        pair = {(side_a[0], side_b[0]), (side_b[0], side_a[0])}
        if (bound["from_clock"], bound["to_clock"]) in pair and bound["pattern"].match(name):
            return "ok", bound["row"]
    return "not covered", None


def clock_label(domain):
    return domain[0] if domain[1] == "rise" else f"{domain[0]} (fall)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=Path, help="placed.json from nextpnr --write")
    parser.add_argument("--sdf", type=Path, help="SDF from nextpnr --sdf (default: placed.sdf beside placed.json)")
    parser.add_argument("--bounds", type=Path, default=BOUNDS)
    parser.add_argument("--pins", default=",".join(PINS), help="input pins traced as crossing sources")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist, for every name of each flip-flop")
    parser.add_argument("--json", type=Path, help="write the crossings as JSON")
    args = parser.parse_args()
    sdf = args.sdf or args.placed.parent / "placed.sdf"

    try:
        log(f"reading {args.bounds}")
        bounds = read_bounds(args.bounds)
        log(f"reading {args.placed}")
        design = Design(args.placed)
        log(f"reading {sdf}")
        arcs, wires = read_sdf(sdf)
        missing = [name for name in arcs if name and name not in design.cells]
        missing += [key[0] for key in wires if key[0] not in design.cells]
        if missing:
            raise InputError(f"{sdf}: cell {missing[0]} is not in {args.placed}, so the files do not match")
        pins = sorted(set(args.pins.split(",")) - {""} | {b["from_clock"][4:] for b in bounds
                                                         if b["from_clock"].startswith("pin:")})
        if not args.netlist:
            raise InputError("--netlist is needed for the flip-flop names and the reset check")
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist, design)
        crossings = Crossings(design, arcs, wires, pins, netlist)
        log(f"tracing {len(crossings.endpoints)} register inputs")
        rows = merge(crossings.find())
        arrival = clock_arrival(design, arcs, wires)
        log("tracing the asynchronously asserted resets")
        resets = reset_assertion(ResetNetlist(args.netlist))
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    # compare with the bounds
    failures = 0
    for row in rows:
        if not judge(row, bounds, design, crossings):
            failures += 1
    internal = []
    for name, side_a, side_b in crossings.internal:
        result, row_number = judge_internal(name, side_a, side_b, bounds)
        failures += result != "ok"
        internal.append({"ram": name, "write": clock_label(side_a), "read": clock_label(side_b),
                         "result": result, "bound_row": row_number})

    print("| Source | Destination | From | To | Pin | Clock to out (ns) | Min (ns) | Max (ns) | Bound (ns) "
          "| Method | Result |")
    print("|---|---|---|---|---|---|---|---|---|---|---|")
    for row in rows:
        print(f"| {row['source']} | {row['destination']} | {clock_label(row['from'])} | {clock_label(row['to'])} | "
              f"{row['kind']} | {row['clock_to_out']:.2f} | {row['min']:.2f} | {row['max']:.2f} | {row['bound']} | "
              f"{row['method']} | {row['result']} |")
    for entry in internal:
        print(f"| {entry['ram']} (port A) | {entry['ram']} (port B) | {entry['write']} | {entry['read']} | "
              f"RAM | - | - | - | - | ram | {entry['result']} |")
    # summarize by clock pair
    groups = defaultdict(list)
    for row in rows:
        groups[(row["from"][0], row["to"][0], row["method"])].append(row)
    print()
    print("| From | To | Method | Crossings | Min (ns) | Max (ns) | Failing |")
    print("|---|---|---|---|---|---|---|")
    for (start, end, method), members in sorted(groups.items()):
        failing = sum(row["result"] != "ok" for row in members)
        print(f"| {start} | {end} | {method} | {len(members)} | {min(r['min'] for r in members):.2f} | "
              f"{max(r['max'] for r in members):.2f} | {failing} |")
    print()
    # the bounds keep the assumed skew while the SDF carries no clock arrival
    print(f"clock arrival: {arrival['pins']} clock pins on global buffers, {arrival['min']:.2f} to "
          f"{arrival['max']:.2f} ns in the SDF, no delay arcs for {', '.join(arrival['no_arcs']) or 'none'}, "
          "so the bounds use the assumed skew of 0.6 ns early to 1.0 ns late")
    for name in sorted(crossings.dedicated):
        print(f"{name}: the pad reaches the I/O cell register on its fixed path, with no routed delay in the SDF")
    total = len(rows) + len(internal)
    print(f"{total} crossings, {failures} failing")

    # resets that assert without a clock edge
    print()
    print("| Reset | Clock | Destination | Pin | Problem |")
    print("|---|---|---|---|---|")
    for row in resets["rows"]:
        print(f"| {row['reset']} | {row['clock']} | {row['destination']} | {row['pin']} | {row['problem']} |")
    skipped = ", ".join(f"{count} on {clock}" for clock, count in sorted(resets["skipped"].items()))
    print(f"reset assertion: {resets['checked']} asynchronously asserted registers traced"
          f"{f', not traced {skipped} (the clock runs only inside a frame)' if skipped else ''}, "
          f"{len(resets['rows'])} failing")
    failures += len(resets["rows"])

    if args.json:
        for row in rows:
            row["from"] = clock_label(row["from"])
            row["to"] = clock_label(row["to"])
        args.json.parent.mkdir(parents=True, exist_ok=True)
        args.json.write_text(json.dumps({"crossings": rows, "rams": internal, "clock_arrival": arrival,
                                         "resets": resets, "failing": failures}, indent=2) + "\n")
        log(f"wrote {args.json}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
