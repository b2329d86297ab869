#!/usr/bin/env python3
"""Structural clock-crossing check of tile_top, on the design as synthesis reads it."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre"}
RESET_PORTS = ("SRST", "ARST", "SET", "CLR", "ALOAD", "AD")
ASYNC_RESETS = {"ARST", "SET", "CLR", "ALOAD", "AD", "RST"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$bwmux", "$tribuf"}
BUFFERS = {"$pos", "$buf"}
DELAYS = {"DELAYF": "A", "DELAYG": "A"}
CLOCK_OUTPUTS = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "CLKDIVF": ("CDIVX",),
                 "ECLKSYNCB": ("ECLKO",), "DCCA": ("CLKO",)}
CLOCK_INPUTS = {"CLKDIVF": "CLKI", "ECLKSYNCB": "ECLKI", "DCCA": "CLKI"}
DDR = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
CONTROLS = {"ECLKSYNCB": ("ECLKI", ("STOP",)), "CLKDIVF": ("CLKI", ("RST", "ALIGNWD")),
            "DCCA": ("CLKI", ("CE",)), "DELAYF": (None, ("LOADN", "MOVE", "DIRECTION"))}
PRIMITIVES = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DELAYF", "DELAYG", "MULT18X18D", "LUT4"} | DDR
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$anyinit", "$mem", "$memrd", "$memrd_v2",
               "$memwr", "$memwr_v2", "$fsm"}
IGNORED = {"$scopeinfo", "$meminit", "$meminit_v2", "$check", "$print", "$assert", "$assume", "$cover"}
KINDS = {"sync", "levels", "gray", "handshake", "static", "reset", "memory", "io", "phase"}
LOGIC = {"-", "before", "between", "before,between"}
COLUMNS = ["destination", "from", "kind", "source", "logic", "reason"]
ASYNC = "async"
UNCLOCKED = "unclocked"
UNKNOWN = "unknown clock"


class CheckError(Exception):
    pass


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(name, pattern):
    """Glob with * and ? only, so that the brackets of a name are plain text."""
    expression = re.escape(pattern).replace("\\*", ".*").replace("\\?", ".")
    return re.fullmatch(expression, name) is not None


# elaboration

def elaborate(root, out_dir):
    for tool in ("yosys", "yosys-config"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if not os.path.isdir(os.path.join(root, "rtl")):
        raise CheckError(f"no rtl folder in {root}")
    sources = sorted(os.path.relpath(os.path.join(folder, name), root)
                     for folder, _, names in os.walk(os.path.join(root, "rtl"))
                     for name in names if name.endswith(".sv"))
    if not os.path.isfile(os.path.join(root, "flow", "lut4_blackbox.v")):
        raise CheckError(f"missing flow/lut4_blackbox.v in {root}")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    cells = os.path.join(datdir, "lattice", "cells_bb_ecp5.v")
    if not os.path.isfile(cells):
        raise CheckError(f"missing {cells}")

    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(out_dir, "cdc.json")
    drivers = os.path.join(out_dir, "cdc_drivers.txt")
    log = os.path.join(out_dir, "cdc_yosys.log")
    for stale in (netlist, drivers):
        if os.path.exists(stale):
            os.remove(stale)

    # the flop names are listed before opt_dff, which renames the flops it slices
    script = (f"read_slang -I rtl/io -I rtl/phasor --top tile_top {cells} flow/lut4_blackbox.v {' '.join(sources)}; "
              "hierarchy -check -top tile_top; proc; flatten; opt_expr -mux_undef; opt_clean; "
              f"tee -q -o {drivers} select -list t:$dff t:$adff t:$aldff t:$dffsr t:$dlatch t:$sr t:$ff; "
              f"opt_dff; memory_collect; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=root, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist) or not os.path.isfile(drivers):
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        raise CheckError("yosys failed: " + " / ".join(tail) + f" (log {log})")
    return netlist, drivers


def declared_names(path):
    names = set()
    with open(path) as listing:
        for line in listing:
            cell = line.strip().split("/", 1)[-1]
            if "$driver$" not in cell:
                continue
            scope, variable = cell.split("$driver$", 1)
            scope = scope.replace("$flatten", "").replace("\\", "")
            names.add(scope + variable)
    return names


# netlist

class Design:
    def __init__(self, path, declared):
        with open(path) as source:
            modules = json.load(source)["modules"]
        if "tile_top" not in modules:
            raise CheckError(f"{path} has no tile_top")
        top = modules["tile_top"]
        self.cells = top["cells"]
        self.declared = declared
        self.problems = []

        self.names = defaultdict(list)
        for name, entry in top["netnames"].items():
            if entry["hide_name"]:
                continue
            offset, width = entry.get("offset", 0), len(entry["bits"])
            for position, bit in enumerate(entry["bits"]):
                if not isinstance(bit, int):
                    continue
                index = offset + (width - 1 - position if entry.get("upto", 0) else position)
                self.names[bit].append(name if width == 1 and "offset" not in entry else f"{name}[{index}]")

        self.pads, self.outputs = {}, set()
        for name, port in top["ports"].items():
            for position, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] in ("input", "inout"):
                    self.pads[bit] = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                if port["direction"] in ("output", "inout"):
                    self.outputs.add(bit)

        self.driver, self.loads = {}, defaultdict(list)
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            if kind in UNSUPPORTED or not (kind.startswith("$") or kind in PRIMITIVES):
                self.problems.append(f"unparsed cell {cell_name} ({kind})")
            directions = cell.get("port_directions")
            if directions is None:
                self.problems.append(f"unparsed cell {cell_name} ({kind}), no port directions")
                continue
            for port, bits in cell["connections"].items():
                for position, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if directions.get(port) == "output":
                            self.driver[bit] = (cell_name, port, position)
                        else:
                            self.loads[bit].append((cell_name, port, position))

        self.domain_source = {}
        self.domain_of_cell, self.memory_domain = {}, {}
        self.cone_cache, self.interned = {}, {}

    def name(self, bit):
        if bit in self.pads:
            return self.pads[bit]
        names = self.names.get(bit)
        if not names:
            cell, port, position = self.driver.get(bit, ("net", str(bit), 0))
            return f"{cell}.{port}[{position}]"
        # the variable the flop drives, else the deepest alias
        return min(names, key=lambda text: (base_name(text) not in self.declared, -text.count("."), len(text), text))

    def cell_name(self, cell_name):
        bits = self.cells[cell_name]["connections"].get("Q", [])
        if not bits or not isinstance(bits[0], int):
            return cell_name
        first = self.name(bits[0])
        return first if len(bits) == 1 else base_name(first)

    # clocks

    def clock_source(self, bit):
        """The net that names the clock of a clock pin, or None if it is not a clock."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in self.pads:
                return bit
            if bit not in self.driver:
                return None
            cell_name, port, _ = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            if kind in {"$not", "$logic_not"} | BUFFERS and len(cell["connections"]["A"]) == 1:
                bit = cell["connections"]["A"][0]
            elif kind in DELAYS:
                bit = cell["connections"][DELAYS[kind]][0]
            elif port in CLOCK_OUTPUTS.get(kind, ()) or (kind in FLOPS and port == "Q"):
                return bit
            else:
                return None
        return None

    def clock_name(self, bit):
        if bit in self.pads:
            return self.pads[bit]
        return min(self.names.get(bit) or [self.name(bit)], key=lambda text: (text.count("."), len(text), text))

    def clock_of(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return self.clock_of_bit(bits[0])

    def pll_of_domain(self, domain):
        bit = self.domain_source.get(domain)
        while isinstance(bit, int) and bit in self.driver:
            driver, _, _ = self.driver[bit]
            kind = self.cells[driver]["type"]
            if kind == "EHXPLLL":
                return driver
            if kind in CLOCK_INPUTS:
                bit = self.cells[driver]["connections"][CLOCK_INPUTS[kind]][0]
            elif kind in DELAYS or kind in {"$not", "$logic_not"} | BUFFERS:
                bit = self.cells[driver]["connections"]["A"][0]
            else:
                return None
        return None

    # clocked elements

    def elements(self):
        found = []
        for cell_name, cell in self.cells.items():
            kind, connections = cell["type"], cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in FLOPS:
                groups = {"data": [("D", connections["D"])]}
                if "EN" in connections:
                    groups["enable"] = [("EN", connections["EN"])]
                resets = [(port, connections[port]) for port in RESET_PORTS if port in connections]
                if resets:
                    groups["reset"] = resets
                found.append(dict(cell=cell_name, kind=kind, clock="CLK", groups=groups, out=connections["Q"]))
            elif kind == "$mem_v2":
                found.extend(self.memory_elements(cell_name, cell))
            elif kind in DDR:
                data = [(port, bits) for port, bits in connections.items()
                        if directions[port] == "input" and port not in ("SCLK", "ECLK", "RST")]
                out = [bit for port, bits in connections.items() if directions[port] == "output" for bit in bits]
                found.append(dict(cell=cell_name, kind=kind, clock="SCLK", out=out,
                                  groups={"data": data, "reset": [("RST", connections.get("RST", []))]}))
            elif kind == "MULT18X18D":
                clocks = {str(value) for key, value in cell["parameters"].items()
                          if key.startswith("REG_") and key.endswith("_CLK") and str(value) != "NONE"}
                if len(clocks) > 1:
                    self.problems.append(f"unparsed cell {cell_name}, registers on {sorted(clocks)}")
                if len(clocks) != 1:
                    continue
                groups = {"data": [], "enable": [], "reset": []}
                for port, bits in connections.items():
                    if directions[port] == "input" and not port.startswith("CLK"):
                        group = "enable" if port.startswith("CE") else "reset" if port.startswith("RST") else "data"
                        groups[group].append((port, bits))
                out = [bit for port, bits in connections.items() if directions[port] == "output" for bit in bits]
                found.append(dict(cell=cell_name, kind=kind, clock=clocks.pop(), groups=groups, out=out))
            elif kind in CONTROLS:
                clock, ports = CONTROLS[kind]
                found.append(dict(cell=cell_name, kind=kind, clock=clock, out=[],
                                  groups={"control": [(port, connections[port]) for port in ports
                                                      if port in connections]}))
        return found

    def memory_elements(self, cell_name, cell):
        parameters, connections = cell["parameters"], cell["connections"]
        memory = parameters["MEMID"].lstrip("\\")
        width, abits = number(parameters["WIDTH"]), number(parameters["ABITS"])
        writes, reads = number(parameters["WR_PORTS"]), number(parameters["RD_PORTS"])
        if writes == 0:
            return []
        if "0" in str(parameters["WR_CLK_ENABLE"])[-writes:]:
            self.problems.append(f"unparsed memory {memory}, a write port without a clock")
        clocks = {self.clock_of_bit(bit) for bit in connections["WR_CLK"]}
        if len(clocks) != 1:
            self.problems.append(f"memory {memory} is written on clocks {sorted(map(str, clocks))}")
        found = [dict(cell=cell_name, kind="memory", name=memory, clock="WR_CLK", domain=next(iter(clocks)), out=[],
                      groups={"data": [("WR_DATA", connections["WR_DATA"]), ("WR_ADDR", connections["WR_ADDR"])],
                              "enable": [("WR_EN", connections["WR_EN"])]})]
        read_clocked = str(parameters["RD_CLK_ENABLE"])[::-1]
        for port in range(reads):
            if read_clocked[port] == "1":
                address = connections["RD_ADDR"][port * abits:(port + 1) * abits]
                found.append(dict(cell=cell_name, kind="memory read", clock="RD_CLK", memory=memory,
                                  domain=self.clock_of_bit(connections["RD_CLK"][port]),
                                  out=connections["RD_DATA"][port * width:(port + 1) * width],
                                  groups={"data": [("RD_ADDR", address)],
                                          "enable": [("RD_EN", connections["RD_EN"][port:port + 1])],
                                          "reset": [("RD_ARST", connections["RD_ARST"][port:port + 1]),
                                                    ("RD_SRST", connections["RD_SRST"][port:port + 1])]}))
        return found

    def clock_of_bit(self, bit):
        source = self.clock_source(bit) if isinstance(bit, int) else None
        if source is None:
            return None
        name = self.clock_name(source)
        self.domain_source[name] = source
        return name

    # fan-in

    def fan_in(self, bit):
        """('leaf', source) for a source, ('pass' or 'logic', inputs) for a combinational cell."""
        if bit in self.pads:
            return "leaf", ("pad", bit)
        if bit not in self.driver:
            return "leaf", None
        cell_name, port, position = self.driver[bit]
        cell = self.cells[cell_name]
        kind, connections = cell["type"], cell["connections"]
        if kind in FLOPS or kind in DDR or kind == "MULT18X18D":
            return "leaf", ("register", cell_name, bit)
        if port in CLOCK_OUTPUTS.get(kind, ()):
            return "leaf", ("clock", cell_name, bit)
        if kind == "EHXPLLL":
            return "leaf", ("pad", bit)
        if kind == "$mem_v2":
            width, abits = number(cell["parameters"]["WIDTH"]), number(cell["parameters"]["ABITS"])
            read = position // width
            if str(cell["parameters"]["RD_CLK_ENABLE"])[::-1][read] == "1":
                return "leaf", ("register", cell_name, bit)
            return "logic", [("memory", cell_name)] + connections["RD_ADDR"][read * abits:(read + 1) * abits]
        if kind in DELAYS:
            return "pass", connections[DELAYS[kind]]
        if kind in BUFFERS or (kind in ("$not", "$logic_not") and len(connections["A"]) == 1):
            return "pass", self.bitwise(cell, position)
        if kind in BITWISE:
            return "logic", self.bitwise(cell, position)
        if kind == "$pmux":
            width = len(connections["A"])
            return "logic", [connections["A"][position]] + connections["B"][position::width] + connections["S"]
        if kind in UNSUPPORTED or not (kind.startswith("$") or kind == "LUT4"):
            return "leaf", None
        directions = cell["port_directions"]
        return "logic", [b for name, bits in connections.items() if directions[name] == "input" for b in bits]

    def bitwise(self, cell, position):
        connections, parameters = cell["connections"], cell["parameters"]
        picked = []
        for port in ("A", "B"):
            bits = connections.get(port)
            if bits and position < len(bits):
                picked.append(bits[position])
            elif bits and str(parameters.get(f"{port}_SIGNED", "0")).strip("0"):
                picked.append(bits[-1])
        for port in ("S", "EN"):
            bits = connections.get(port, [])
            picked.extend(bits if len(bits) == 1 else bits[position:position + 1])
        return picked

    def leaf(self, source):
        """Domain, name and whether it is a memory, for a leaf of fan_in."""
        kind = source[0]
        if kind == "pad":
            return ASYNC, self.name(source[1]), False
        if kind == "memory":
            memory, domain = self.memory_domain.get(source[1], (source[1], None))
            return domain, memory, True
        if kind == "clock":
            return self.clock_name(source[2]), self.clock_name(source[2]), False
        return self.domain_of_cell.get(source[1], UNCLOCKED), self.name(source[2]), False

    def domains(self, bit):
        """Source domains of a bit, memoized, walked without recursion."""
        if bit in self.cone_cache:
            return self.cone_cache[bit]
        stack, active = [(bit, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in self.cone_cache:
                continue
            if isinstance(current, tuple):
                domain = self.leaf(current)[0]
                self.cone_cache[current] = frozenset([domain]) if domain else frozenset()
                continue
            mode, value = self.fan_in(current)
            if mode == "leaf":
                self.cone_cache[current] = frozenset([self.leaf(value)[0]]) if value else frozenset()
                continue
            inputs = [item for item in value if not isinstance(item, str)]
            if expanded:
                active.discard(current)
                merged = frozenset().union(*(self.cone_cache[item] for item in inputs))
                self.cone_cache[current] = self.interned.setdefault(merged, merged)
                continue
            if current in active:
                raise CheckError(f"combinational loop through {self.name(current)}")
            active.add(current)
            stack.append((current, True))
            stack.extend((item, False) for item in inputs if item not in self.cone_cache)
        return self.cone_cache[bit]

    def sources(self, bit, own):
        """Foreign sources of a bit as (domain, name, through logic, memory, source cell)."""
        found, seen, stack = {}, set(), [(bit, False)]
        while stack:
            current, through = stack.pop()
            if (current, through) in seen or not (self.domains(current) - {own}):
                continue
            seen.add((current, through))
            if isinstance(current, tuple):
                domain, name, _ = self.leaf(current)
                found[(domain, name, True, True, None)] = True
                continue
            mode, value = self.fan_in(current)
            if mode == "leaf":
                domain, name, memory = self.leaf(value)
                found[(domain, name, through, memory, value[1] if value[0] == "register" else None)] = True
                continue
            stack.extend((item, through or mode == "logic") for item in value if not isinstance(item, str))
        return list(found)

    def free_running(self, cell_name):
        cell = self.cells.get(cell_name)
        return cell is not None and cell["type"] in FLOPS and "EN" not in cell["connections"]

    def second_stage(self, bit, own):
        """What stands between a first synchronizer flop and its second flop, or None."""
        if bit in self.outputs:
            return "drives a pad from the first flop"
        loads = self.loads.get(bit, [])
        if not loads:
            return "has no second flop"
        for cell_name, port, _ in loads:
            cell = self.cells[cell_name]
            if cell["type"] not in FLOPS:
                return f"has logic ({cell['type']}) between the first and second flops"
            if port != "D" or self.domain_of_cell.get(cell_name) != own:
                return f"reaches {self.cell_name(cell_name)} at its {port} input from the first flop"
        return None


# rules

def read_rules(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing rule table {path}")
    rules = []
    with open(path) as table:
        header = None
        for line_number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise CheckError(f"{path}:{line_number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{line_number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields), line=line_number)
            if row["kind"] not in KINDS:
                raise CheckError(f"{path}:{line_number}: unknown kind '{row['kind']}'")
            if row["logic"] not in LOGIC:
                raise CheckError(f"{path}:{line_number}: unknown logic '{row['logic']}'")
            explained = row["reason"] not in ("", "-")
            if (row["kind"] in ("static", "levels", "phase", "io") or row["logic"] != "-") and not explained:
                raise CheckError(f"{path}:{line_number}: a {row['kind']} row, logic '{row['logic']}', needs a reason")
            if row["kind"] in ("gray", "handshake") and row["source"] in ("", "-", "*"):
                raise CheckError(f"{path}:{line_number}: a {row['kind']} row must name its source register")
            rules.append(row)
    if header is None:
        raise CheckError(f"{path} has no header")
    return rules


# endpoints

def find_endpoints(design):
    elements = design.elements()
    unknown = defaultdict(list)
    for element in elements:
        if "domain" not in element:
            clock = element["clock"]
            if clock is None:
                element["domain"] = UNCLOCKED
            else:
                element["domain"] = design.clock_of(element["cell"], clock)
        if element["domain"] is None:
            unknown[f"{element['kind']} {element['clock']}"].append(element)
            element["domain"] = UNKNOWN
        if element["kind"] == "memory":
            design.memory_domain[element["cell"]] = (element["name"], element["domain"])
        elif element["kind"] != "memory read":
            design.domain_of_cell[element["cell"]] = element["domain"]
    for element in elements:
        if element["kind"] == "memory read":
            design.domain_of_cell.setdefault(element["cell"], element["domain"])

    problems = [f"unknown clock at {what} of {len(items)} cells, first {design.cell_name(items[0]['cell'])}"
                for what, items in sorted(unknown.items())]
    endpoints = []
    for element in elements:
        own, kind, cell_name = element["domain"], element["kind"], element["cell"]
        if own == UNKNOWN:
            continue
        if kind == "memory read":
            memory, domain = design.memory_domain.get(cell_name, (element["memory"], None))
            if domain and domain != own:
                for bit in element["out"]:
                    endpoints.append(dict(element, name=design.name(bit), group="data", port="contents",
                                          source_domain=domain, sources=[(domain, memory, True, True, None)], q=bit))
        for group, ports in element["groups"].items():
            for port, bits in ports:
                for position, bit in enumerate(bits):
                    if not isinstance(bit, int) or not (design.domains(bit) - {own}):
                        continue
                    if kind == "memory":
                        name, q = element["name"], None
                    elif kind in FLOPS and group == "data":
                        q = element["out"][position]
                        name = design.name(q)
                    elif kind in FLOPS:
                        name, q = design.cell_name(cell_name), None
                    else:
                        name = f"{cell_name}.{port}" + (f"[{position}]" if len(bits) > 1 else "")
                        q = None
                    by_domain = defaultdict(list)
                    for source in design.sources(bit, own):
                        by_domain[source[0]].append(source)
                    for domain, sources in sorted(by_domain.items(), key=str):
                        endpoints.append(dict(element, name=name, group=group, port=port, source_domain=domain,
                                              sources=sources, q=q))
    return endpoints, problems


def judge(design, item, row, sync_fields):
    """Problems of one endpoint under its row, as texts that follow the endpoint's name."""
    kind, allowed = row["kind"], row["logic"]
    names = sorted({source[1] for source in item["sources"]})
    shown = ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")
    through = any(source[2] for source in item["sources"])
    cell = design.cells[item["cell"]]
    problems = []

    if row["source"] not in ("-", "*"):
        stray = [name for name in names if not matches(name, row["source"])]
        if stray:
            problems.append(f"takes {stray[0]}, which is not {row['source']}")

    if kind == "static":
        return problems
    if kind == "phase":
        first, second = design.pll_of_domain(item["source_domain"]), design.pll_of_domain(item["domain"])
        if first is None or first != second:
            problems.append(f"{item['source_domain']} and {item['domain']} are not outputs of one PLL")
        return problems
    if kind == "io":
        if any(source[0] != ASYNC for source in item["sources"]):
            problems.append("takes no pad")
        return problems
    if kind == "reset":
        if item["group"] != "reset" or item["port"] not in ASYNC_RESETS:
            problems.append(f"takes {shown} at {item['port']}, not at an asynchronous reset")
        elif through and "before" not in allowed:
            problems.append(f"has logic between {shown} and its asynchronous reset")
        elif item["kind"] in FLOPS and not any(isinstance(bit, str) for bit in cell["connections"]["D"]):
            problems.append("is not a reset synchronizer, no stage loads a constant")
        return problems
    if kind == "memory":
        stray = [source[1] for source in item["sources"] if not source[3]]
        if stray or item["group"] != "data":
            problems.append(f"takes {stray[0] if stray else item['port']} other than through a memory read")
        return problems

    if kind == "handshake":
        free = [source[1] for source in item["sources"] if design.free_running(source[4])]
        if free:
            problems.append(f"takes {free[0]}, which is loaded in every cycle and so is not held")
        if "before" in allowed:
            return problems
        controls = [bit for port in ("EN", "SRST") for bit in cell["connections"].get(port, [])
                    if isinstance(bit, int)] if item["kind"] in FLOPS else []
        if item["group"] != "data":
            problems.append(f"takes {shown} at its {item['group']} input {item['port']}")
        elif through:
            problems.append(f"has logic between {shown} and the register")
        elif not controls:
            problems.append(f"follows {shown} in every cycle, nothing holds it")
        elif any(design.domains(bit) - {item["domain"]} for bit in controls):
            problems.append(f"is loaded under a control that is not from {item['domain']}")
        return problems

    # sync, levels and gray: one source straight into a flop, the second flop straight behind it
    if item["group"] != "data":
        problems.append(f"takes {shown} at its {item['group']} input {item['port']}")
        return problems
    if through and "before" not in allowed:
        problems.append(f"has logic between {shown} and the first flop")
    elif len(names) > 1 and "before" not in allowed:
        problems.append(f"takes {len(names)} sources into one synchronizer flop")
    if item["q"] is None:
        problems.append("is not a flop")
    elif "between" not in allowed:
        problem = design.second_stage(item["q"], item["domain"])
        if problem:
            problems.append(problem)
    if kind == "sync" and not through:
        for name in names:
            sync_fields[(item["domain"], base_name(name))].add(name)
    return problems


def compress(subjects):
    """Names that differ only in their last index, shown once with the indices."""
    groups = defaultdict(list)
    for subject in subjects:
        found = re.fullmatch(r"(.*)\[(\d+)\]", subject)
        if found:
            groups[found.group(1)].append(int(found.group(2)))
        else:
            groups[subject].append(None)
    texts = []
    for base, indices in groups.items():
        numbers = sorted(index for index in indices if index is not None)
        if None in indices:
            texts.append(base)
        if numbers:
            spans, first = [], numbers[0]
            for previous, current in zip(numbers, numbers[1:] + [None]):
                if current != previous + 1:
                    spans.append(str(first) if first == previous else f"{first}:{previous}")
                    first = current
            texts.append(f"{base}[{','.join(spans)}]")
    return ", ".join(texts)


def check(design, rules, listing):
    endpoints, problems = find_endpoints(design)
    used, summary, sync_fields = defaultdict(int), defaultdict(int), defaultdict(set)
    grouped, missing = defaultdict(list), defaultdict(list)
    for item in endpoints:
        row = next((row for row in rules if matches(item["name"], row["destination"])
                    and matches(item["source_domain"], row["from"])), None)
        names = sorted({source[1] for source in item["sources"]})
        if listing:
            logic = " through logic" if any(source[2] for source in item["sources"]) else ""
            print(f"  {item['source_domain']} -> {item['domain']}  {item['name']}  {item['group']} {item['port']}"
                  f"  from {compress(names)}{logic}  row {row['line'] if row else '-'}")
        key = (item["source_domain"], item["domain"])
        if row is None:
            missing[key + (base_name(item["name"]),)].append((item["name"], names))
            summary[key + ("no row",)] += 1
            continue
        used[row["line"]] += 1
        summary[key + (row["kind"],)] += 1
        for text in judge(design, item, row, sync_fields):
            grouped[(f"row {row['line']} {row['kind']}, from {item['source_domain']}", text)].append(item["name"])

    for (source, target, _), found in missing.items():
        names = sorted({name for _, sources in found for name in sources})
        problems.append(f"{compress(dict.fromkeys(subject for subject, _ in found))} (no row for {source} into "
                        f"{target}) takes {compress(names)}")
    for (heading, text), subjects in grouped.items():
        problems.append(f"{compress(dict.fromkeys(subjects))} ({heading}) {text}")
    for (domain, field), bits in sorted(sync_fields.items()):
        if len(bits) > 1:
            problems.append(f"multi-bit: {compress(sorted(bits))} is taken into {domain} bit by bit, "
                            "without Gray code")
    for row in rules:
        if not used[row["line"]]:
            problems.append(f"stale row {row['line']}: {row['destination']} from {row['from']} matches no endpoint")
    return list(dict.fromkeys(design.problems + problems)), summary, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    here = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--root", default=here, help="checkout whose RTL is checked")
    parser.add_argument("--rules", help="rule table, constraints/cdc_rules.tsv of the checkout by default")
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", "build"), "cdc"))
    parser.add_argument("--netlist", help="cdc.json of an earlier run, with its cdc_drivers.txt beside it")
    parser.add_argument("--list", action="store_true", help="print every crossing endpoint")
    args = parser.parse_args()
    rules_path = args.rules or os.path.join(args.root, "constraints", "cdc_rules.tsv")

    try:
        rules = read_rules(rules_path)
        if args.netlist:
            netlist = args.netlist
            drivers = os.path.join(os.path.dirname(netlist), "cdc_drivers.txt")
            for path in (netlist, drivers):
                if not os.path.isfile(path):
                    raise CheckError(f"missing {path}")
        else:
            netlist, drivers = elaborate(os.path.abspath(args.root), os.path.abspath(args.build))
        design = Design(netlist, declared_names(drivers))
        if args.list:
            print("cdc-check: endpoints")
        problems, summary, endpoints = check(design, rules, args.list)
    except CheckError as error:
        print(f"cdc-check: FAILED, {error}")
        return 1

    pairs = defaultdict(lambda: defaultdict(int))
    for (source, target, kind), count in summary.items():
        pairs[(source, target)][kind] += count
    print(f"cdc-check: {os.path.abspath(args.root)}, {len(endpoints)} endpoint bits, {len(rules)} rows")
    print(f"  {'from':<30} {'to':<30} bits by kind")
    for (source, target), kinds in sorted(pairs.items()):
        text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"  {source:<30} {target:<30} {text}")
    if problems:
        print(f"cdc-check: FAILED, {len(problems)} failures")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("cdc-check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
