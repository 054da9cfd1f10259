# Flat gate-level netlist with the kit's Liberty: drivers, loads and cell kinds, for the own checks

import os
import re
import subprocess
import sys
from pathlib import Path

STDCELL_LIB = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIB = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "logic"

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def passes(self):
        """'buffer' or 'inverter' for a one-input cell that repeats or inverts it, else None."""
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "")
        source = self.inputs[0]
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
            return "inverter"
        return None


def read_liberty(paths):
    """Cells by name, with pin directions, output functions and a kind: flop, latch, clock_gate, macro or logic."""
    cells = {}
    for path in paths:
        path = os.path.expandvars(path)
        if not os.path.exists(path):
            raise NetlistError(f"no Liberty file {path}")
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        with open(path, errors="replace") as file:
            for line in file:
                text = line.split("/*")[0].strip()
                group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                        if "RM_IHPSG13" in name:
                            cell.kind = "macro"
                    elif cell and kind in ("pin", "bus"):
                        pin = re.sub(r"\[.*", "", name)
                    elif cell and kind == "ff" and cell.kind == "logic":
                        cell.kind = "flop"
                    elif cell and kind == "latch" and cell.kind == "logic":
                        cell.kind = "latch"
                if cell and re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell.kind = "clock_gate"
                attribute = re.match(r'(direction|function|state_function)\s*:\s*"?([^";]*)"?\s*;', text)
                if cell and pin and attribute:
                    key, value = attribute.groups()
                    if key == "direction" and value.strip() in ("input", "output", "inout"):
                        cell.pins.setdefault(pin, value.strip())
                    elif key != "direction":
                        cell.functions.setdefault(pin, value.strip())
                depth += text.count("{") - text.count("}")
                if cell and depth <= cell_depth:
                    cell = None
                    pin = None
    if not cells:
        raise NetlistError("the Liberty files hold no cell")
    return cells


_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def _tokens(text):
    for match in _TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """One flat module. Nets are bit names, e.g. scan_in[3]; pins of buses are PIN[bit]."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self._read(path)

    # parsing
    def _read(self, path):
        if not os.path.exists(path):
            raise NetlistError(f"no netlist {path}")
        with open(path, errors="replace") as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = list(_tokens(text))
        modules = [index for index, token in enumerate(tokens) if token == ("name", "module")]
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, not one flat module")
        statements = []
        current = []
        for token in tokens[modules[0]:]:
            if token == ("name", "endmodule"):
                break
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        else:
            raise NetlistError(f"{path} has no endmodule")
        for statement in statements[1:]:
            self._statement(statement)
        if not self.instances:
            raise NetlistError(f"{path} holds no instance")

    def _statement(self, tokens):
        keyword = tokens[0][1]
        if keyword in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == ("symbol", "["):
                high, low = int(rest[1][1]), int(rest[3][1])
                width = (high, low)
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                if width:
                    self.buses[name] = width
                if keyword != "wire":
                    for bit in self._bits(name, width):
                        self.ports[bit] = keyword
                        if keyword == "input":
                            self.drivers[bit] = (None, bit)
                        else:
                            self.loads.setdefault(bit, []).append((None, bit))
        elif keyword == "assign":
            raise NetlistError(f"{self.path}: assign statements are not expected in a netlist written from a database")
        else:
            self._instance(tokens)

    @staticmethod
    def _bits(name, width):
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _expression(self, tokens, position):
        """Bit nets of one expression, most significant first, and the next position."""
        kind, value = tokens[position]
        if (kind, value) == ("symbol", "{"):
            nets = []
            position += 1
            while tokens[position] != ("symbol", "}"):
                part, position = self._expression(tokens, position)
                nets += part
                if tokens[position] == ("symbol", ","):
                    position += 1
            return nets, position + 1
        if kind == "const":
            size, digits = value.split("'")
            bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in bits.zfill(int(size))[-int(size):]], position + 1
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected {value!r} in a connection")
        position += 1
        if tokens[position] == ("symbol", "["):
            if tokens[position + 2] == ("symbol", ":"):
                nets = self._bits(value, (int(tokens[position + 1][1]), int(tokens[position + 3][1])))
                return nets, position + 5
            return [f"{value}[{tokens[position + 1][1]}]"], position + 3
        return self._bits(value, self.buses.get(value)), position

    def _instance(self, tokens):
        if len(tokens) < 3 or tokens[1][0] != "name" or tokens[2] != ("symbol", "("):
            raise NetlistError(f"{self.path}: cannot read the statement starting {' '.join(t[1] for t in tokens[:6])}")
        cell_name, name = tokens[0][1], tokens[1][1]
        cell = self.cells.get(cell_name)
        if cell is None:
            raise NetlistError(f"{self.path}: cell {cell_name} of {name} is in no Liberty file")
        connections = {}
        position = 3
        while tokens[position] != ("symbol", ")"):
            if tokens[position] == ("symbol", ","):
                position += 1
                continue
            if tokens[position] != ("symbol", ".") or tokens[position + 2] != ("symbol", "("):
                raise NetlistError(f"{self.path}: {name} has a connection that is not by name")
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position] == ("symbol", ")"):
                position += 1
                continue
            nets, position = self._expression(tokens, position)
            position += 1
            direction = cell.pins.get(pin)
            if direction is None:
                raise NetlistError(f"{self.path}: {cell_name} has no pin {pin} ({name})")
            names = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            for pin_name, net in zip(names, nets):
                connections[pin_name] = net
                if direction == "output":
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))
        self.instances[name] = (cell, connections)

    # queries
    def cell(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def of_kind(self, *kinds):
        return [name for name, (cell, _) in self.instances.items() if cell.kind in kinds]

    def scan_flops(self):
        return [name for name, (cell, pins) in self.instances.items() if cell.kind == "flop" and "SCD" in cell.pins]

    def sinks(self, net, inverted=False, seen=None):
        """Final loads of a net through buffers and inverters: [(instance or None for a port, pin, inverted)]."""
        seen = set() if seen is None else seen
        if net in seen:
            raise NetlistError(f"a loop of buffers through {net}")
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance is None:
                found.append((None, pin, inverted))
                continue
            cell = self.cell(instance)
            passes = cell.passes()
            if passes:
                output = self.net(instance, cell.outputs[0])
                if output is not None:
                    found += self.sinks(output, inverted ^ (passes == "inverter"), seen)
            elif cell.outputs:
                found.append((instance, pin, inverted))
        return found

    def source(self, net, inverted=False):
        """The driver of a net behind buffers and inverters: (instance or None for a port, pin, inverted)."""
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inverted
            instance, pin = driver
            if instance is None:
                return None, pin, inverted
            cell = self.cell(instance)
            passes = cell.passes()
            if not passes:
                return instance, pin, inverted
            inverted ^= passes == "inverter"
            net = self.net(instance, cell.inputs[0])
        raise NetlistError(f"a loop of buffers behind {net}")

    def clock_of(self, instance, pin="CLK"):
        """The clock port behind a clock pin, through buffers, inverters and clock gates; None where none is found."""
        net = self.net(instance, pin)
        for _ in range(100):
            if net is None:
                return None
            driver, driver_pin, _ = self.source(net)
            if driver is None:
                return driver_pin if driver_pin in self.ports else None
            cell = self.cell(driver)
            if cell.kind != "clock_gate":
                return None
            net = self.net(driver, "CLK")
        return None


def from_database(odb):
    """The netlist of a database, written afresh into build/own_checks/netlist (run from the project's root)."""
    odb = Path(odb)
    if not odb.is_file():
        raise NetlistError(f"no database {odb}")
    netlist = Path("build/own_checks/netlist") / f"{odb.stem}.v"
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.unlink(missing_ok=True)
    log = netlist.with_suffix(".log")
    with open(log, "w") as file:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                               "scripts/write_netlist.tcl"], stdout=file, stderr=subprocess.STDOUT,
                              env=os.environ | {"OWN_ODB": str(odb), "OWN_NETLIST": str(netlist)})
    if done.returncode or not netlist.is_file():
        raise NetlistError(f"openroad could not write the netlist of {odb}; see {log}")
    return netlist


def load(netlist_path):
    cells = read_liberty([STDCELL_LIB, SRAM_LIB])
    return Netlist(netlist_path, cells)


def fail(check, message):
    print(f"FAIL  {check}: {message}")
    sys.exit(1)


if __name__ == "__main__":
    # gate_netlist.py DATABASE: writes its netlist and prints the path
    try:
        print(from_database(sys.argv[1]))
    except (IndexError, NetlistError) as error:
        fail("netlist", str(error) or "usage: gate_netlist.py DATABASE")
