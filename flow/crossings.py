#!/usr/bin/env python3
"""Clock crossings of a synthesized ECP5 netlist, each matched to the
synchronizer or protocol that makes it safe.

Every connection from a register, RAM or I/O register of one clock into one
of another clock must end in a recognized crossing, otherwise the check fails
with the two registers named. The recognized crossings go to a JSON file that
flow/post_route.py bounds with the routed delays.
"""

import argparse
import collections
import json
import os
import re
import sys

# Synthesis renames many registers, so a register is placed in its instance
# by the source file of its always_ff, which every flip-flop keeps, and the
# instance paths of the elaborated design.

# Registers whose value is a Gray code. A multi-bit synchronizer may only
# sample these, bit for bit.
GRAY_REGISTERS = ("time_gray_copy", "wr_ptr_gray", "rd_ptr_gray", "rd_next_gray")

# Buses held stable by their source from a request toggle until the
# destination has taken them. The destination loads the bus when the toggle,
# through a synchronizer, reaches its enable, so the bus has had two
# destination cycles to settle. Source and destination are named by module
# and the toggle by its register name.
HELD_BUSES = [
    {"name": "cdc_handshake", "source": "cdc_handshake.sv", "destination": "cdc_handshake.sv", "toggle": "req_toggle"},
    {"name": "stamp", "source": "line_rx.sv", "destination": "client_mapper.sv", "toggle": "stamp_toggle"},
    {"name": "pattern report", "source": "line_rx.sv", "destination": "pattern_count.sv", "toggle": "check_toggle"},
]

# RAMs written in one clock and read in another under a pointer or sequence
# protocol, by the module that holds them
DUAL_CLOCK_RAMS = ("async_fifo.sv", "client_demapper.sv")

COMBINATIONAL = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "DELAYG": (("A",), ("Z",)),
    "DELAYF": (("A",), ("Z",)),
    "$_TBUF_": (("A", "E"), ("Y",)),
    # the core reset's buffer onto its network
    "DCCA": (("CLKI",), ("CLKO",)),
}
IO_REGISTERS = {
    "IDDRX1F": ("SCLK", ("RST",)),
    "IDDRX2F": ("SCLK", ("RST", "ALIGNWD")),
    "ODDRX2F": ("SCLK", ("D0", "D1", "D2", "D3", "RST")),
}
# Clock primitives: their control inputs belong to the gearing start-up, and
# only the PLL lock is read as data, asynchronously. The delay line's own
# controls (LOADN, MOVE, DIRECTION) have no clock and are not sinks either.
CLOCK_CELLS = {"CLKDIVF", "ECLKSYNCB", "EHXPLLL", "DCCA", "USRMCLK"}
RAM_PORT = re.compile(r"^(DI|AD|DO|CE|OCE|WE|CS|RST)([AB])\d*$")
PDP_READ_PORTS = {"OCEB", "CEB"} | {f"ADB{i}" for i in range(5, 14)}
GEARING_RESET = re.compile(r"gear_start\[\d\]\.divider_reset")


class NetlistError(Exception):
    pass


def top_module(netlist):
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise NetlistError("netlist has no single top module")
    return tops[0]


def source_file(attributes):
    src = attributes.get("src", "")
    return os.path.basename(src.split("|")[0].split(":")[0]) if src else ""


def prefixes(name):
    """Instance paths a hierarchical name may sit in, longest first."""
    cuts = [i for i, char in enumerate(name) if char == "." and name.count("[", 0, i) == name.count("]", 0, i)]
    return [name[:i] for i in reversed(cuts)]


def strip_index(label):
    return re.sub(r"\[\d+\]$", "", label)


def read_registers(path):
    """Register name -> source file, from a 'dump' of the elaborated $driver$ cells."""
    registers = {}
    src = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.fullmatch(r'attribute \\src "([^"]*)"', line)
            if match:
                src = match.group(1)
                continue
            match = re.fullmatch(r"cell \\?\$(\w+) \\?\$driver\$(\S+?)(\$\d+)?", line)
            if match and src:
                registers[match.group(2)] = (os.path.basename(src.split(":")[0]), "dff" in match.group(1) or "dlatch" in match.group(1))
            if line.startswith("cell"):
                src = None
    if not registers:
        raise NetlistError(f"{path} lists no registers")
    scope_file = {}
    for name, (file, _) in registers.items():
        for scope in prefixes(name)[:1]:
            scope_file.setdefault(scope, file)
    return {name for name, (_, is_register) in registers.items() if is_register}, scope_file


class Design:
    def __init__(self, module, registers, scope_file):
        self.cells = module["cells"]
        self.registers = registers
        self.scope_file = scope_file
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")

        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("$port", name)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.rtl_files = set(scope_file.values())
        self.clock_names = {}
        self.memo = {}
        self.memo_toggles = {}

    def label(self, bit):
        names = self.names[bit]
        named = [n for n in names if strip_index(n) in self.registers]
        plain = [n for n in names if "$" not in n]
        choice = named or plain or [f"${bit}"]
        return min(choice, key=lambda n: (n.count("."), len(n)))

    def register_names(self, bit):
        """Elaborated register names of a register output bit, empty once synthesis renamed it."""
        return sorted(set(strip_index(n) for n in self.names[bit] if strip_index(n) in self.registers))

    def scope(self, cell_name):
        """Instance path of a cell, checked against the source file of its always_ff."""
        cell = self.cells[cell_name]
        file = source_file(cell.get("attributes", {}))
        if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4"):
            memory = re.sub(r"(\.\d+)+$", "", cell_name)
            return next((scope for scope in prefixes(memory) if scope in self.scope_file), "")
        output = cell["connections"].get("Q", [None])[0]
        if file not in self.rtl_files:
            # A read register folded into a memory keeps only its name
            named = self.register_names(output) if isinstance(output, int) else []
            return prefixes(named[0])[0] if len(named) == 1 and prefixes(named[0]) else None
        # The register's own name decides, the first one where synthesis
        # merged identical registers. Failing that, the names synthesis made
        # up from neighbouring nets must agree on one instance.
        named = self.register_names(output) if isinstance(output, int) else []
        found = {prefixes(name)[0] for name in named if prefixes(name) and self.scope_file.get(prefixes(name)[0]) == file}
        if found:
            return min(found)
        candidates = [cell_name] + (self.names[output] if isinstance(output, int) else [])
        for candidate in candidates:
            matching = [scope for scope in prefixes(candidate) if self.scope_file.get(scope) == file]
            if matching:
                found.add(matching[0])
        return found.pop() if len(found) == 1 else None

    def file(self, cell_name):
        cell = self.cells[cell_name]
        file = source_file(cell.get("attributes", {}))
        if cell["type"] in ("DP16KD", "TRELLIS_DPR16X4") or file not in self.rtl_files:
            return self.scope_file.get(self.scope(cell_name), "")
        return file

    def clock(self, bit):
        if bit not in self.clock_names:
            top = [n for n in self.names[bit] if "." not in n]
            if not top:
                raise NetlistError(f"clock net {self.label(bit)} has no top-level name")
            self.clock_names[bit] = min(top, key=len)
        return self.clock_names[bit]

    def ram_port_clock(self, cell, port):
        connections = cell["connections"]
        pdp = int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36
        if pdp:
            read = cell["port_directions"][port] == "output" or port in PDP_READ_PORTS
            side = "B" if read else "A"
        else:
            side = RAM_PORT.match(port).group(2)
        return self.clock(connections["CLK" + side][0])

    def origin(self, bit):
        """What drives a bit: ('register', cell, port, domain), ('comb', cell, inputs),
        ('ram', cell, domain, read inputs), ('async',) or ('const',)."""
        if not isinstance(bit, int):
            return ("const",)
        driver = self.driver.get(bit)
        if driver is None:
            raise NetlistError(f"net {self.label(bit)} has no driver")
        cell_name, port = driver
        if cell_name == "$port":
            return ("async",)
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "TRELLIS_FF":
            return ("register", cell_name, port, self.clock(connections["CLK"][0]))
        if kind in IO_REGISTERS:
            return ("register", cell_name, port, self.clock(connections[IO_REGISTERS[kind][0]][0]))
        if kind == "DP16KD":
            return ("register", cell_name, port, self.ram_port_clock(cell, port))
        if kind == "TRELLIS_DPR16X4":
            return ("ram", cell_name, self.clock(connections["WCK"][0]), connections.get("RAD", []))
        if kind in COMBINATIONAL:
            inputs = [b for p in COMBINATIONAL[kind][0] for b in connections.get(p, [])]
            return ("comb", cell_name, inputs)
        if (kind, port) in (("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK"), ("DELAYF", "CFLAG")):
            return ("async",)
        raise NetlistError(f"net {self.label(bit)} is driven by {kind} {cell_name}, which the check does not model")

    def domains(self, bit):
        """Clocks (and 'async') that reach a bit, memoized, walked without recursion."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            origin = self.origin(current)
            if origin[0] == "register":
                self.memo[current] = frozenset([origin[3]])
            elif origin[0] == "async":
                self.memo[current] = frozenset(["async"])
            elif origin[0] == "const":
                self.memo[current] = frozenset()
            else:
                inputs = [b for b in (origin[3] if origin[0] == "ram" else origin[2]) if isinstance(b, int)]
                pending = [b for b in inputs if b not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                found = set(d for b in inputs for d in self.memo[b])
                if origin[0] == "ram":
                    found.add(origin[2])
                self.memo[current] = frozenset(found)
            stack.pop()
        return self.memo[bit]

    def foreign_sources(self, bit, domain):
        """(origin, bit, direct) for every register or RAM of another clock feeding a bit."""
        result = []
        seen = set()
        stack = [(bit, True)]
        while stack:
            current, direct = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if not (self.domains(current) - {domain, "async"}):
                continue
            origin = self.origin(current)
            if origin[0] == "register":
                result.append((origin, current, direct))
            elif origin[0] == "ram":
                if origin[2] != domain:
                    result.append((origin, current, direct))
                stack.extend((b, False) for b in origin[3])
            elif origin[0] == "comb":
                stack.extend((b, False) for b in origin[2])
        return result

    def direct_register(self, cell_name, port):
        """The flip-flop driving a port with no logic between, or None."""
        bit = self.cells[cell_name]["connections"].get(port, [None])[0]
        driver = self.driver.get(bit) if isinstance(bit, int) else None
        if driver and driver[0] != "$port" and self.cells[driver[0]]["type"] == "TRELLIS_FF":
            return driver[0]
        return None

    def toggles(self, file, name):
        """Clock of every elaborated register called name in file, by register,
        from the flip-flops that still carry its name."""
        key = (file, name)
        if key not in self.memo_toggles:
            elaborated = {register for register in self.registers
                          if register.rsplit(".", 1)[-1] == name and prefixes(register)
                          and self.scope_file.get(prefixes(register)[0]) == file}
            clocks = {}
            for cell in self.cells.values():
                if cell["type"] != "TRELLIS_FF":
                    continue
                for register in self.register_names(cell["connections"]["Q"][0]):
                    if register in elaborated:
                        clocks[register] = self.clock(cell["connections"]["CLK"][0])
            lost = sorted(elaborated - set(clocks))
            if lost:
                raise NetlistError(f"{name} registers {', '.join(lost)} of {file} have no flip-flop of that name")
            self.memo_toggles[key] = clocks
        return self.memo_toggles[key]

    def request_synchronizers(self, cell_name):
        """(toggle, first stage) of every synchronizer whose output reaches the
        enable or data of a flip-flop through logic alone."""
        connections = self.cells[cell_name]["connections"]
        stack = [b for p in ("CE", "DI") for b in connections.get(p, [])]
        seen = set()
        found = []
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "$port":
                continue
            cell = self.cells[driver[0]]
            if cell["type"] in COMBINATIONAL:
                stack.extend(b for p in COMBINATIONAL[cell["type"]][0] for b in cell["connections"].get(p, []))
            elif cell["type"] == "TRELLIS_FF":
                meta = self.direct_register(driver[0], "DI")
                if meta and self.file(meta) == "sync_bit.sv":
                    toggle = self.direct_register(meta, "DI")
                    if toggle:
                        found.append((toggle, meta))
        return found

    def sinks(self):
        """(cell, port, bit, domain) for every data input of a clocked cell."""
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                ports = [(p, self.clock(connections["CLK"][0])) for p in ("DI", "CE", "LSR", "M")]
            elif kind in IO_REGISTERS:
                clock = self.clock(connections[IO_REGISTERS[kind][0]][0])
                ports = [(p, clock) for p in IO_REGISTERS[kind][1]]
            elif kind == "TRELLIS_DPR16X4":
                ports = [(p, self.clock(connections["WCK"][0])) for p in ("DI", "WAD", "WRE")]
            elif kind == "DP16KD":
                ports = [(p, self.ram_port_clock(cell, p)) for p in connections
                         if RAM_PORT.match(p) and cell["port_directions"][p] == "input"]
            elif kind in COMBINATIONAL or kind in CLOCK_CELLS:
                continue
            else:
                raise NetlistError(f"cell {name} of type {kind} is not modelled by the crossing check")
            for port, domain in ports:
                for bit in connections.get(port, []):
                    yield name, port, bit, domain


def classify(design, sink, origin, source_bit, direct, where):
    """(kind, group) of one crossing connection, or NetlistError with the reason."""
    sink_cell, port, _, _ = sink
    sink_type = design.cells[sink_cell]["type"]
    sink_file = design.file(sink_cell)
    source_cell = origin[1]

    if origin[0] == "ram":
        scope = design.scope(source_cell)
        if design.file(source_cell) in DUAL_CLOCK_RAMS and design.scope(sink_cell) == scope:
            return "ram", scope, {}
        raise NetlistError(f"RAM {scope} is read in another clock outside a dual-clock FIFO: {where}")

    if sink_type == "TRELLIS_FF" and sink_file == "sync_bit.sv" and port == "DI":
        instance = design.scope(sink_cell)
        if instance is None:
            raise NetlistError(f"cannot place synchronizer register {sink_cell} in its instance: {where}")
        if not direct:
            raise NetlistError(f"logic ahead of synchronizer {instance}: {where}")
        return "sync", instance, {}

    if sink_type == "TRELLIS_FF" and sink_file == "reset_sync.sv" and port == "LSR":
        return "reset", design.scope(sink_cell) or sink_cell, {}

    if sink_type == "TRELLIS_FF":
        source_scope = design.scope(source_cell)
        for held in HELD_BUSES:
            if sink_file != held["destination"] or design.file(source_cell) != held["source"]:
                continue
            # Synthesis may name a bus register only after nets of another
            # unit, so that its instance cannot be read. The toggle must then
            # come from the source module on the bus register's own clock,
            # and be the only toggle of that module on that clock, since the
            # handshake of one instance could otherwise pass for another's.
            source_clock = design.clock(design.cells[source_cell]["connections"]["CLK"][0]) \
                if "CLK" in design.cells[source_cell]["connections"] else None
            for toggle, meta in design.request_synchronizers(sink_cell):
                names = design.register_names(design.cells[toggle]["connections"]["Q"][0])
                if not any(name.rsplit(".", 1)[-1] == held["toggle"] for name in names):
                    continue
                if source_scope and design.scope(toggle) == source_scope:
                    return "held", source_scope, {"request_cell": toggle, "request_sync_cell": meta}
                if source_scope is None and design.file(toggle) == held["source"] \
                        and design.clock(design.cells[toggle]["connections"]["CLK"][0]) == source_clock:
                    matching = sorted(register for register, clock in design.toggles(held["source"], held["toggle"]).items()
                                      if clock == source_clock)
                    if len(matching) != 1 or matching[0] not in names:
                        raise NetlistError(f"{held['name']} bus register {sink_cell} has a source in no known instance "
                                           f"and {len(matching)} toggles on {source_clock} "
                                           f"({', '.join(matching)}): {where}")
                    return "held", design.scope(toggle), {"request_cell": toggle, "request_sync_cell": meta,
                                                          "matched_by_clock": True}
            raise NetlistError(f"{held['name']} bus register {sink_cell} is not loaded by the "
                               f"synchronized {held['toggle']} of its source {source_scope}: {where}")

    if sink_type in ("ODDRX2F", "IDDRX2F") and port == "RST" and GEARING_RESET.fullmatch(design.label(source_bit)):
        return "gearing", sink_cell, {}

    raise NetlistError(f"unsynchronized crossing {where}")


def check(netlist_path, registers_path):
    for path in (netlist_path, registers_path):
        if not os.path.isfile(path):
            raise NetlistError(f"{path} missing")
    try:
        with open(netlist_path) as handle:
            module = top_module(json.load(handle))
    except (json.JSONDecodeError, KeyError) as error:
        raise NetlistError(f"{netlist_path}: cannot read, {error}")
    registers, scope_file = read_registers(registers_path)
    design = Design(module, registers, scope_file)

    connections = []
    errors = []
    for sink in design.sinks():
        sink_cell, port, bit, domain = sink
        if not isinstance(bit, int) or not (design.domains(bit) - {domain, "async"}):
            continue
        sink_output = design.cells[sink_cell]["connections"].get("Q", [None])[0]
        sink_label = design.label(sink_output) if isinstance(sink_output, int) else f"{sink_cell}.{port}"
        for origin, source_bit, direct in design.foreign_sources(bit, domain):
            launch = origin[2] if origin[0] == "ram" else origin[3]
            source_label = origin[1] if origin[0] == "ram" else design.label(source_bit)
            where = f"{source_label} ({launch}) -> {sink_label} ({domain})"
            try:
                kind, group, extra = classify(design, sink, origin, source_bit, direct, where)
            except NetlistError as error:
                errors.append(str(error))
                continue
            connections.append({
                "kind": kind, "group": group, "launch": launch, "capture": domain,
                "source_cell": origin[1], "source_port": origin[2] if origin[0] == "register" else "DO",
                "source": source_label, "source_registers": design.register_names(source_bit) if origin[0] == "register" else [],
                "sink_cell": sink_cell, "sink_port": port, "sink": sink_label, "direct": direct, **extra,
            })

    # A multi-bit synchronizer must sample a Gray code
    widths = collections.Counter(c["group"] for c in connections if c["kind"] == "sync")
    for item in connections:
        if item["kind"] == "sync" and widths[item["group"]] > 1:
            if any(name.rsplit(".", 1)[-1] in GRAY_REGISTERS for name in item["source_registers"]):
                item["kind"] = "gray"
            else:
                errors.append(f"{widths[item['group']]}-bit synchronizer {item['group']} samples "
                              f"{item['source']}, which is not a Gray register: "
                              f"{item['source']} ({item['launch']}) -> {item['sink']} ({item['capture']})")

    # Dual-clock block RAMs cross inside the cell
    for name, cell in design.cells.items():
        if cell["type"] != "DP16KD":
            continue
        write = design.ram_port_clock(cell, "DIA0")
        read = design.ram_port_clock(cell, "DOB0") if int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36 \
            else design.clock(cell["connections"]["CLKB"][0])
        if write == read:
            continue
        scope = design.scope(name)
        if design.file(name) not in DUAL_CLOCK_RAMS:
            errors.append(f"block RAM {name} written in {write} and read in {read} outside a dual-clock FIFO")
            continue
        connections.append({"kind": "ram", "group": scope, "launch": write, "capture": read,
                            "source_cell": name, "source_port": "CLKA", "source": name, "source_registers": [],
                            "sink_cell": name, "sink_port": "CLKB", "sink": name, "direct": True})
    return connections, errors


def summary(connections):
    counts = collections.Counter((c["launch"], c["capture"], c["kind"]) for c in connections)
    groups = collections.defaultdict(set)
    for item in connections:
        groups[(item["launch"], item["capture"], item["kind"])].add(item["group"])
    lines = [f"{'from':<12}{'to':<12}{'kind':<8}{'bits':>6}{'groups':>8}  first group"]
    for key in sorted(counts):
        launch, capture, kind = key
        lines.append(f"{launch:<12}{capture:<12}{kind:<8}{counts[key]:>6}{len(groups[key]):>8}  {sorted(groups[key])[0]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("registers", help="Yosys 'dump' of the $driver$ cells of the elaborated design")
    parser.add_argument("--out", help="write the recognized crossings here as JSON")
    args = parser.parse_args()

    try:
        connections, errors = check(args.netlist, args.registers)
    except NetlistError as error:
        print(f"crossings: FAIL, {error}", file=sys.stderr)
        return 2

    print("\n".join(summary(connections)))
    by_clock = sum(1 for c in connections if c.get("matched_by_clock"))
    if by_clock:
        print(f"crossings: {by_clock} held-bus connections from a register in no known instance, "
              f"matched to the only toggle of its module on its clock")
    for error in errors:
        print(f"crossings: {error}")
    passed = not errors and bool(connections)
    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"passed": passed, "connections": connections}, handle, indent=0)
    print(f"crossings: {len(connections)} connections recognized, {len(errors)} not: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
