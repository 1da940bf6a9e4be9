#!/usr/bin/env python3
"""Check every clock-domain crossing against the crossing table, in the elaborated netlist and in routed delays."""

import argparse
import ast
import csv
import json
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "constr" / "crossings.tsv"
DOMAINS = ROOT / "constr" / "crossing_domains.tsv"
TOP = "line_assembler_top"
SOURCE_FOLDERS = ("rtl/lib", "rtl/io", "rtl/core", "rtl/host", "rtl/top")

TABLE_COLUMNS = ["crossing", "source", "destination", "signal", "kind", "module", "instance", "capture", "launch",
                 "routed", "timing", "bound", "reason"]
DOMAIN_COLUMNS = ["domain", "period", "source", "routed"]

KINDS = {
    "level": "two-flop level",
    "toggle": "toggle event",
    "gray": "Gray pointer",
    "fifo": "dual-clock FIFO",
    "handshake": "handshake with held payload",
    "reset": "reset synchronizer",
    "static": "quasi-static with a change event",
}

# path: every routed path is bounded and at least one must be found; memory: the word passes through a RAM,
# whose write and read nextpnr does not join into one path; untimed: the source pin has no timing arc
TIMING = ("path", "memory", "untimed")

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
FLOP_DATA_PINS = ("D", "EN", "SRST")
FLOP_ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
MEMORY_READ_TYPES = {"$memrd", "$memrd_v2"}
MEMORY_WRITE_TYPES = {"$memwr", "$memwr_v2"}
SINK_TYPES = {"$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume", "$cover",
              "$live", "$fair", "$scopeinfo"}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
OUTPUT_PORTS = {"$memrd": {"DATA"}, "$memrd_v2": {"DATA"}, "$fa": {"X", "Y"}, "$alu": {"X", "Y", "CO"}, "$lcu": {"CO"}}

# clock pin and pin classes of the ECP5 cells; pad pins are left out because they are no crossings
DATA_SIDES = {
    side: [f"DI{side}{i}" for i in range(18)] + [f"AD{side}{i}" for i in range(14)]
    + [f"{pin}{side}" for pin in ("CE", "OCE", "WE", "RST")] + [f"CS{side}{i}" for i in range(3)]
    for side in "AB"
}
PRIMITIVES = {
    "IDDRX1F": {"clock": "SCLK", "data": [], "async": ["RST"]},
    "IDDRX2F": {"clock": "SCLK", "data": ["ALIGNWD"], "async": ["RST"]},
    "ODDRX1F": {"clock": "SCLK", "data": ["D0", "D1"], "async": ["RST"]},
    "ODDRX2F": {"clock": "SCLK", "data": ["D0", "D1", "D2", "D3"], "async": ["RST"]},
    "ECLKSYNCB": {"clock": "ECLKI", "data": [], "async": ["STOP"]},
    "CLKDIVF": {"clock": "CLKI", "data": [], "async": ["RST", "ALIGNWD"]},
    "DCCA": {"clock": "CLKI", "data": [], "async": ["CE"]},
    "DELAYG": {"clock": None, "data": [], "async": []},
    "DELAYF": {"clock": None, "data": ["LOADN", "MOVE", "DIRECTION"], "async": []},
    "EHXPLLL": {"clock": None, "data": [], "async": []},
    "DP16KD": {"clock": None, "data": [], "async": []},
    "MULT18X18D": {"clock": "CLK0",
                   "data": [f"{port}{i}" for port in "ABC" for i in range(18)]
                   + ["SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB", "CE0", "RST0"], "async": []},
}
# the multiplier is taken only with its inputs and its output registered on CLK0, as dsp_multiply builds it
MULTIPLIER_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")
CLOCK_THROUGH = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI"}
CLOCK_SOURCES = {"EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}, "CLKDIVF": {"CDIVX"}}
PLL_STATIC_INPUTS = {"PHASESEL1", "PHASESEL0", "PHASEDIR", "PHASESTEP", "PHASELOADREG", "STDBY", "PLLWAKESYNC",
                     "RST", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"}

ASYNC = "async"


class Failure(Exception):
    pass


class Findings:
    def __init__(self):
        self.errors = []

    def fail(self, tag, message):
        self.errors.append((tag, message))


# tables

def read_tsv(path, columns):
    if not path.is_file():
        raise Failure(f"missing table {path}")
    with open(path, newline="") as handle:
        numbered = [(number, line) for number, line in enumerate(handle, start=1)
                    if line.strip() and not line.startswith("#")]
    reader = csv.DictReader((line for _, line in numbered), delimiter="\t", quoting=csv.QUOTE_NONE)
    if reader.fieldnames != columns:
        raise Failure(f"{path}: header must be {' '.join(columns)}")
    rows = []
    for (number, _), row in zip(numbered[1:], reader):
        if None in row or any(value is None or value.strip() == "" for value in row.values()):
            raise Failure(f"{path}:{number}: incomplete row")
        row = {key: value.strip() for key, value in row.items()}
        row["line"] = number
        rows.append(row)
    return rows


def glob_regex(pattern):
    return "".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern))


def glob_match(pattern, text):
    return re.fullmatch(glob_regex(pattern), text) is not None


def evaluate_bound(expression, source_period, destination_period):
    names = {"src": source_period, "dst": destination_period}

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.Name) and node.id in names:
            if names[node.id] is None:
                raise Failure(f"bound '{expression}' uses {node.id}, which has no period")
            return names[node.id]
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right,
                    ast.Div: left / right if right else float("inf")}[type(node.op)]
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in ("min", "max") \
                and node.args and not node.keywords:
            values = [walk(argument) for argument in node.args]
            return min(values) if node.func.id == "min" else max(values)
        raise Failure(f"bound '{expression}' is not an expression of src, dst, numbers, min and max")

    try:
        tree = ast.parse(expression, mode="eval")
    except SyntaxError as error:
        raise Failure(f"bound '{expression}' does not parse: {error.msg}") from None
    return walk(tree)


class Table:
    def __init__(self, table_path, domain_path):
        self.domains = {}
        self.domain_rows = read_tsv(domain_path, DOMAIN_COLUMNS)
        self.sources = {}
        self.routed_nets = {}
        for row in self.domain_rows:
            period = None
            if row["period"] != "-":
                try:
                    period = float(row["period"])
                except ValueError:
                    raise Failure(f"{domain_path}:{row['line']}: period '{row['period']}' is not a number") from None
            if row["domain"] in self.domains:
                raise Failure(f"{domain_path}:{row['line']}: domain {row['domain']} listed twice")
            self.domains[row["domain"]] = period
            if row["source"] != "-":
                for source in row["source"].split():
                    self.sources[source] = row["domain"]
            if row["routed"] != "-":
                for net in row["routed"].split():
                    self.routed_nets[net] = row["domain"]
        if ASYNC not in self.domains:
            raise Failure(f"{domain_path}: the {ASYNC} domain must be listed")

        self.rows = read_tsv(table_path, TABLE_COLUMNS)
        names = set()
        for row in self.rows:
            where = f"{table_path}:{row['line']}"
            if row["crossing"] in names:
                raise Failure(f"{where}: crossing {row['crossing']} listed twice")
            names.add(row["crossing"])
            if row["kind"] not in KINDS:
                raise Failure(f"{where}: kind {row['kind']} is not one of {', '.join(KINDS)}")
            if row["timing"] not in TIMING:
                raise Failure(f"{where}: timing {row['timing']} is not one of {', '.join(TIMING)}")
            for column in ("source", "destination"):
                for pattern in row[column].split():
                    if not self.domain_names(pattern):
                        raise Failure(f"{where}: {column} {pattern} matches no domain")
            for source in self.domain_names(row["source"]):
                for destination in self.domain_names(row["destination"]):
                    if source != destination:
                        self.bound(row, source, destination)
            # a capture of - names the instance itself
            captures = [""] if row["capture"] == "-" else \
                [r"\." + glob_regex(pattern) for pattern in row["capture"].split()]
            row["capture_regex"] = [re.compile("(" + glob_regex(instance) + ")" + capture)
                                    for instance in row["instance"].split() for capture in captures]
            # synthesis names a flop after its whole output net, without the index of a stage or bit
            row["routed_regex"] = [re.compile(re.sub(r"\\\[\d+\\\]$", "", regex.pattern) + r"(\[\d+\])?")
                                   for regex in row["capture_regex"]]
            row["routed_patterns"] = [] if row["routed"] == "-" else row["routed"].split()

    def domain_names(self, patterns):
        return [name for name in self.domains if any(glob_match(pattern, name) for pattern in patterns.split())]

    def period(self, domain):
        return self.domains.get(domain)

    def bound(self, row, source, destination):
        return evaluate_bound(row["bound"], self.period(source), self.period(destination))

    def rows_for(self, source, destination):
        return [row for row in self.rows if covers(row["source"], source) and covers(row["destination"], destination)]


def covers(patterns, domain):
    return any(glob_match(pattern, domain) for pattern in patterns.split())


def match_row(row, capture, launches):
    for regex in row["capture_regex"]:
        found = regex.fullmatch(capture)
        if not found:
            continue
        instance = found.group(1)
        patterns = row["launch"].split()
        if all(any(launch_matches(pattern, instance, launch) for pattern in patterns) for launch in launches):
            return True
    return False


def launch_matches(pattern, instance, launch):
    if pattern.startswith("/"):
        return glob_match(pattern[1:], launch)
    return re.fullmatch(re.escape(instance) + r"\." + glob_regex(pattern), launch) is not None


# elaboration

def run(command, log, cwd=ROOT, timeout=1800):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran longer than {timeout} s, see {log}") from None
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure(f"{command[0]} failed with status {result.returncode}, see {log}\n" + "\n".join(tail))


def blackbox_stubs(datdir, path):
    # cells_bb.v lacks a few blackboxes that only cells_sim.v declares, and slang cannot read cells_sim.v whole
    library = (datdir / "ecp5" / "cells_bb.v").read_text()
    declared = set(re.findall(r"^\s*module\s+(\w+)", library, re.M))
    simulation = (datdir / "ecp5" / "cells_sim.v").read_text()
    stubs = [match.group(0) for match in re.finditer(r"\(\* blackbox \*\)\s*module\s+(\w+)\b.*?\bendmodule",
                                                        simulation, re.S)
             if match.group(1) not in declared]
    if not stubs:
        raise Failure("no blackbox declarations found in cells_sim.v")
    path.write_text("\n\n".join(stubs) + "\n")


def elaborate(output, top, sources):
    for tool in ("yosys", "yosys-config"):
        if not shutil.which(tool):
            raise Failure(f"{tool} not found on PATH")
    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                 check=True).stdout.strip())
    output = Path(output).resolve()
    output.parent.mkdir(parents=True, exist_ok=True)
    stubs = output.parent / "ecp5_blackboxes.v"
    blackbox_stubs(datdir, stubs)

    if not sources:
        for folder in SOURCE_FOLDERS:
            sources += sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))
    if not sources:
        raise Failure("no RTL sources found")
    for source in sources:
        if not (ROOT / source).is_file():
            raise Failure(f"missing source {source}")
    script = output.parent / "elaborate.ys"
    script.write_text(
        f"read_slang --empty-blackboxes -v {datdir / 'ecp5' / 'cells_bb.v'} -v {stubs} -I rtl/core "
        f"--top {top} {' '.join(sources)}\n"
        f"hierarchy -top {top}\n"
        f"write_json {output}\n")
    run(["yosys", "-m", "slang", "-q", "-s", str(script)], output.parent / "elaborate.log")
    if not output.is_file():
        raise Failure(f"yosys wrote no netlist {output}")


# netlist model

def flop_name(cell):
    return cell[len("$driver$"):] if cell.startswith("$driver$") else cell


def bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


class Netlist:
    def __init__(self, path, table, top=TOP):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except FileNotFoundError:
            raise Failure(f"missing netlist {path}") from None
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}") from None
        modules = data.get("modules", {})
        if top not in modules:
            raise Failure(f"{path} has no module {top}")
        module = modules[top]
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if not kind.startswith("$") and kind not in PRIMITIVES and kind in modules \
                    and not modules[kind].get("attributes", {}).get("blackbox"):
                raise Failure(f"{path}: cell {name} instantiates {kind}, so the netlist is not flat")
        self.table = table
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.memories = defaultdict(lambda: {"write": [], "read": []})

        pads = set()
        for name, port in self.ports.items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name, index)
                        if port["direction"] == "inout":
                            pads.add(bit)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in LATCH_TYPES:
                raise Failure(f"latch {name} ({kind}) in the netlist, which this check cannot place in a domain")
            if kind.startswith("$") and kind not in FLOP_TYPES | SINK_TYPES | MEMORY_READ_TYPES \
                    and "Y" not in cell["connections"] and kind not in OUTPUT_PORTS:
                raise Failure(f"cell {name} of type {kind} is not supported")
            if not kind.startswith("$") and kind not in PRIMITIVES:
                raise Failure(f"cell {name} of type {kind} is not a known ECP5 primitive")
            if kind == "MULT18X18D" and any(cell["parameters"].get(register, "NONE") != "CLK0"
                                            for register in MULTIPLIER_REGISTERS):
                raise Failure(f"multiplier {name} is not registered on CLK0 at its inputs and output, "
                              "which this check does not time")
            for port, bits in cell["connections"].items():
                output = self.is_output(cell, port)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if output and bit in pads:
                        continue
                    if output:
                        if bit in self.driver:
                            raise Failure(f"net bit {bit} has two drivers ({name} and {self.driver[bit][0]})")
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads[bit].append((name, port, index))
            if kind in MEMORY_WRITE_TYPES:
                self.memories[self.memid(cell)]["write"].append(name)
            elif kind in MEMORY_READ_TYPES:
                self.memories[self.memid(cell)]["read"].append(name)

        self.clock_memo = {}
        self.domain_memo = {}
        self.source_memo = {}
        self.reverse_memo = {}
        self.memory_domain = {}
        for memid, ports in self.memories.items():
            clocks = {self.clock_domain(self.cells[name]["connections"]["CLK"][0], f"write port {name}")
                      for name in ports["write"]
                      if self.cells[name]["parameters"].get("CLK_ENABLE", "1").lstrip("0") != ""}
            if len(clocks) > 1:
                raise Failure(f"memory {memid} is written in {len(clocks)} clocks ({', '.join(sorted(clocks))})")
            if any(self.cells[name]["parameters"].get("CLK_ENABLE", "1").lstrip("0") == ""
                   for name in ports["write"]):
                raise Failure(f"memory {memid} has an unclocked write port")
            self.memory_domain[memid] = clocks.pop() if clocks else None

    @staticmethod
    def memid(cell):
        return cell["parameters"]["MEMID"].lstrip("\\")

    @staticmethod
    def is_output(cell, port):
        kind = cell["type"]
        if not kind.startswith("$"):
            return cell.get("port_directions", {}).get(port) == "output"
        if kind in FLOP_TYPES:
            return port == "Q"
        if kind in SINK_TYPES:
            return False
        return port in OUTPUT_PORTS.get(kind, {"Y"})

    @staticmethod
    def enabled(cell, parameter):
        return cell["parameters"].get(parameter, "0").lstrip("0") != ""

    # clocks

    def clock_source(self, bit):
        visited = set()
        while True:
            if not isinstance(bit, int):
                return None, f"constant {bit}"
            if bit in visited:
                return None, "a loop"
            visited.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                return None, "an undriven net"
            if driver[0] == "port":
                width = len(self.ports[driver[1]]["bits"])
                return "port:" + bit_name(driver[1], driver[2], width), None
            cell = self.cells[driver[0]]
            kind = cell["type"]
            if kind in CLOCK_THROUGH:
                bit = cell["connections"][CLOCK_THROUGH[kind]][0]
                continue
            if kind in ("$buf", "$pos") and driver[2] < len(cell["connections"]["A"]):
                bit = cell["connections"]["A"][driver[2]]
                continue
            if driver[1] in CLOCK_SOURCES.get(kind, ()):
                return f"cell:{driver[0]}.{driver[1]}", None
            return None, f"{kind} {driver[0]} output {driver[1]}"

    def clock_domain(self, bit, user):
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        source, problem = self.clock_source(bit)
        if source is None:
            raise Failure(f"the clock of {user} comes from {problem}, not from a clock source")
        domain = self.table.sources.get(source)
        if domain is None:
            raise Failure(f"the clock of {user} comes from {source}, which is in no domain of the table")
        self.clock_memo[bit] = domain
        return domain

    def primitive_domain(self, name, pin=None):
        cell = self.cells[name]
        kind = cell["type"]
        if kind == "DP16KD":
            side = "A" if pin == "CLKA" or pin.startswith("DOA") or pin in DATA_SIDES["A"] else "B"
            clock = "CLK" + side
            return self.clock_domain(cell["connections"][clock][0], f"{name}.{clock}")
        if kind == "DELAYF":
            return self.delay_domain(name)
        clock = PRIMITIVES[kind]["clock"]
        return self.clock_domain(cell["connections"][clock][0], f"{name}.{clock}")

    def delay_domain(self, name):
        # the control pins of a DELAYF are timed by the clock of the capture cell that its output feeds
        output = self.cells[name]["connections"]["Z"][0]
        users = [(cell, port) for cell, port, _ in self.loads.get(output, [])]
        clocks = {self.primitive_domain(cell) for cell, port in users
                  if self.cells[cell]["type"] in ("IDDRX1F", "IDDRX2F") and port == "D"}
        if len(clocks) != 1 or len(users) != 1:
            raise Failure(f"DELAYF {name} must feed exactly one IDDR cell")
        return clocks.pop()

    def flop_domain(self, name):
        cell = self.cells[name]
        return self.clock_domain(cell["connections"]["CLK"][0], f"flop {flop_name(name)}")

    # launch points

    # (name, bit label, domain) of a bit driven by state, None for a bit driven by logic
    def launch(self, bit):
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", str(bit), None)
        if driver[0] == "port":
            name = driver[1]
            width = len(self.ports[name]["bits"])
            if "port:" + bit_name(name, driver[2], width) in self.table.sources:
                return ("clock", "port " + name, None)
            return ("pin:" + name, bit_name("pin:" + name, driver[2], width), ASYNC)
        name, port, index = driver
        cell = self.cells[name]
        kind = cell["type"]
        if kind in FLOP_TYPES:
            label = flop_name(name)
            return (label, bit_name(label, index, len(cell["connections"]["Q"])), self.flop_domain(name))
        if kind in MEMORY_READ_TYPES:
            memid = self.memid(cell)
            if self.enabled(cell, "CLK_ENABLE"):
                domain = self.clock_domain(cell["connections"]["CLK"][0], f"read port of {memid}")
                return (memid + ".read", f"{memid}.read[{index}]", domain)
            return None
        if port in CLOCK_SOURCES.get(kind, ()) or kind in CLOCK_THROUGH:
            return ("clock", f"{name}.{port}", None)
        if kind == "EHXPLLL":
            return (f"{name}.{port}", f"{name}.{port}", ASYNC)
        if kind in ("IDDRX1F", "IDDRX2F"):
            return (f"{name}.{port}", f"{name}.{port}", self.primitive_domain(name))
        if kind == "DP16KD":
            return (f"{name}.DO{port[2]}", f"{name}.{port}", self.primitive_domain(name, port))
        if kind == "MULT18X18D":
            return (f"{name}.P", f"{name}.{port}", self.primitive_domain(name))
        if kind == "DELAYF":
            return ("pad", f"{name}.{port}", ASYNC)
        if not kind.startswith("$"):
            raise Failure(f"output {port} of {kind} {name} is not supported")
        return None

    # bits that a logic-driven bit depends on, and the memories whose content it reads
    def inputs(self, bit):
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in MEMORY_READ_TYPES:
            return list(connections["ADDR"]) + list(connections["EN"]), [self.memid(cell)]
        if kind in BITWISE_TYPES:
            result = []
            for operand in ("A", "B"):
                bits = connections.get(operand)
                if not bits:
                    continue
                if index < len(bits):
                    result.append(bits[index])
                elif parameters.get(operand + "_SIGNED", "0").lstrip("0"):
                    result.append(bits[-1])
            return result, []
        if kind in ("$mux", "$bwmux"):
            select = connections["S"]
            return [connections["A"][index], connections["B"][index],
                    select[index] if kind == "$bwmux" else select[0]], []
        if kind == "$pmux":
            width = len(connections["A"])
            count = len(connections["S"])
            return [connections["A"][index]] + [connections["B"][k * width + index] for k in range(count)] \
                + list(connections["S"]), []
        if kind == "$bmux":
            width = len(connections["Y"])
            count = len(connections["A"]) // width
            return [connections["A"][k * width + index] for k in range(count)] + list(connections["S"]), []
        if kind == "$demux":
            width = len(connections["A"])
            return [connections["A"][index % width]] + list(connections["S"]), []
        result = []
        for pin, bits in connections.items():
            if not self.is_output(cell, pin):
                result.extend(bits)
        return result, []

    # domains reaching each bit

    def domains(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.domain_memo:
            return self.domain_memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.domain_memo:
                continue
            state = self.launch(current)
            if state is not None:
                self.domain_memo[current] = self.state_domains(state)
                continue
            fanin, memories = self.inputs(current)
            fanin = [b for b in fanin if isinstance(b, int)]
            if expanded:
                active.discard(current)
                result = set()
                for b in fanin:
                    result |= self.domain_memo[b]
                for memid in memories:
                    if self.memory_domain.get(memid):
                        result.add(self.memory_domain[memid])
                self.domain_memo[current] = frozenset(result)
                continue
            if current in active:
                raise Failure(f"combinational loop through {self.driver[current][0]}")
            active.add(current)
            stack.append((current, True))
            for b in fanin:
                if b not in self.domain_memo:
                    if b in active:
                        raise Failure(f"combinational loop through {self.driver[b][0]}")
                    stack.append((b, False))
        return self.domain_memo[bit]

    def state_domains(self, state):
        name, label, domain = state
        if name == "clock":
            raise Failure(f"clock {label} is used as data")
        if name == "undriven":
            return frozenset()
        if name == "pad":
            raise Failure(f"{label} reaches fabric logic instead of an input cell")
        return frozenset([domain])

    # launch points of one domain in the cone of a bit, as (name, label) pairs
    def sources(self, bit, domain):
        key = (bit, domain)
        if key in self.source_memo:
            return self.source_memo[key]
        result = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if domain not in self.domains(current):
                continue
            state = self.launch(current)
            if state is not None:
                if state[2] == domain:
                    result.add((state[0], state[1]))
                continue
            fanin, memories = self.inputs(current)
            for memid in memories:
                if self.memory_domain.get(memid) == domain:
                    result.add((memid, memid))
            stack.extend(fanin)
        self.source_memo[key] = frozenset(result)
        return self.source_memo[key]

    def flop_bit(self, cell, index):
        return bit_name(flop_name(cell), index, len(self.cells[cell]["connections"]["Q"]))

    def through_buffers(self, bit):
        while isinstance(bit, int):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return bit
            cell = self.cells[driver[0]]
            if cell["type"] not in ("$buf", "$pos") or driver[2] >= len(cell["connections"]["A"]):
                return bit
            bit = cell["connections"]["A"][driver[2]]
        return bit

    # a flop bit holds when it has an enable or its own output in its data cone
    def holds(self, name, index):
        cell = self.cells[name]
        connections = cell["connections"]
        if "EN" in connections and any(isinstance(b, int) for b in connections["EN"]):
            return True
        own = connections["Q"][index]
        stack = [connections["D"][index]]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current == own:
                return True
            if self.launch(current) is not None:
                continue
            stack.extend(self.inputs(current)[0])
        return False

    # capture points reached from a bit through logic, as (cell, pin, index)
    def state_loads(self, bit):
        result = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell_name, pin, index in self.loads.get(current, []):
                cell = self.cells[cell_name]
                kind = cell["type"]
                if kind in MEMORY_READ_TYPES and not self.enabled(cell, "CLK_ENABLE") and pin in ("ADDR", "EN"):
                    stack.extend(self.dependents(cell_name, current))
                elif kind in FLOP_TYPES or kind in SINK_TYPES or kind in MEMORY_READ_TYPES or not kind.startswith("$"):
                    result.add((cell_name, pin, index))
                else:
                    stack.extend(self.dependents(cell_name, current))
        return result

    def dependents(self, cell_name, bit):
        reverse = self.reverse_memo.get(cell_name)
        if reverse is None:
            reverse = defaultdict(list)
            cell = self.cells[cell_name]
            for port, bits in cell["connections"].items():
                if self.is_output(cell, port):
                    for output in bits:
                        if isinstance(output, int):
                            for source in self.inputs(output)[0]:
                                reverse[source].append(output)
            self.reverse_memo[cell_name] = reverse
        return reverse.get(bit, [])

    # capture points

    # (capture name, bit label, pin class, domain, input bits, flop cell and bit or None)
    def captures(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOP_TYPES:
                domain = self.flop_domain(name)
                label = flop_name(name)
                width = len(connections["Q"])
                for index in range(width):
                    data, asynchronous = [], []
                    for pin in FLOP_DATA_PINS:
                        if pin in connections:
                            bits = connections[pin]
                            data.append(bits[index] if len(bits) == width else bits[0])
                    for pin in FLOP_ASYNC_PINS:
                        if pin in connections:
                            bits = connections[pin]
                            asynchronous.append(bits[index] if len(bits) == width else bits[0])
                    bit_label = bit_name(label, index, width)
                    yield label, bit_label, "data", domain, data, (name, index)
                    yield label, bit_label, "async", domain, asynchronous, (name, index)
            elif kind in MEMORY_WRITE_TYPES:
                memid = self.memid(cell)
                domain = self.memory_domain[memid]
                bits = list(connections["ADDR"]) + list(connections["DATA"]) + list(connections["EN"])
                yield memid, memid, "data", domain, bits, None
            elif kind in MEMORY_READ_TYPES and self.enabled(cell, "CLK_ENABLE"):
                memid = self.memid(cell)
                domain = self.clock_domain(connections["CLK"][0], f"read port of {memid}")
                bits = list(connections["ADDR"]) + list(connections["EN"]) + list(connections.get("SRST", []))
                yield memid + ".read", memid + ".read", "data", domain, bits, None
                yield memid + ".read", memid + ".read", "async", domain, list(connections.get("ARST", [])), None
            elif kind in PRIMITIVES:
                yield from self.primitive_captures(name, cell)

    def primitive_captures(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "EHXPLLL":
            for pin in PLL_STATIC_INPUTS:
                if any(isinstance(b, int) for b in connections.get(pin, [])):
                    raise Failure(f"PLL {name} input {pin} is driven by logic, which this check does not time")
            return
        if kind == "DP16KD":
            for side in "AB":
                domain = self.primitive_domain(name, "CLK" + side)
                for pin in DATA_SIDES[side]:
                    yield f"{name}.{pin}", f"{name}.{pin}", "data", domain, connections.get(pin, []), None
            return
        rules = PRIMITIVES[kind]
        for pin in rules["data"] + rules["async"]:
            bits = connections.get(pin, [])
            if not any(isinstance(b, int) for b in bits):
                continue
            domain = self.primitive_domain(name)
            pin_class = "async" if pin in rules["async"] else "data"
            yield f"{name}.{pin}", f"{name}.{pin}", pin_class, domain, bits, None

    # storage written in one clock and read by a port in another, as (capture, domain, launch, domain)
    def content_crossings(self):
        for memid, ports in self.memories.items():
            write = self.memory_domain[memid]
            for name in ports["read"]:
                cell = self.cells[name]
                if write and self.enabled(cell, "CLK_ENABLE"):
                    read = self.clock_domain(cell["connections"]["CLK"][0], f"read port of {memid}")
                    if read != write:
                        yield memid + ".read", read, memid, write
        for name, cell in self.cells.items():
            if cell["type"] != "DP16KD":
                continue
            for writer, reader in (("A", "B"), ("B", "A")):
                if not any(b != "0" for b in cell["connections"].get("WE" + writer, ["0"])):
                    continue
                source = self.primitive_domain(name, "CLK" + writer)
                destination = self.primitive_domain(name, "CLK" + reader)
                if source != destination:
                    yield f"{name}.DO{reader}", destination, f"{name}.DI{writer}", source


# structural check

class Crossing:
    def __init__(self, capture, source, destination, pin_class):
        self.capture = capture
        self.source = source
        self.destination = destination
        self.pin_class = pin_class
        self.launches = set()
        self.bits = {}
        self.other_domains = {}
        self.flops = []
        self.row = None

    def key(self):
        return (self.capture, self.source, self.destination, self.pin_class)


def find_crossings(netlist):
    crossings = {}
    for capture, label, pin_class, domain, bits, flop in netlist.captures():
        foreign = set()
        for bit in bits:
            foreign |= {d for d in netlist.domains(bit) if d != domain}
        for source in sorted(foreign):
            found = set()
            for bit in bits:
                found |= netlist.sources(bit, source)
            key = (capture, source, domain, pin_class)
            crossing = crossings.get(key)
            if crossing is None:
                crossing = crossings[key] = Crossing(capture, source, domain, pin_class)
            crossing.launches |= {name for name, _ in found}
            crossing.bits[label] = sorted(bit_label for _, bit_label in found)
            if len(foreign) > 1:
                crossing.other_domains[label] = sorted(foreign - {source})
            if flop:
                crossing.flops.append(flop)
    for capture, destination, launch, source in netlist.content_crossings():
        key = (capture, source, destination, "data")
        crossing = crossings.setdefault(key, Crossing(capture, source, destination, "data"))
        crossing.launches.add(launch)
        crossing.bits[capture] = [launch]
    return sorted(crossings.values(), key=Crossing.key)


def check_rules(netlist, crossing, findings):
    kind = crossing.row["kind"]
    name = f"{crossing.capture} ({crossing.row['crossing']})"
    flops = crossing.flops
    from_memory = all(launch in netlist.memories for launch in crossing.launches)

    if crossing.pin_class == "async" and kind != "reset" and not (kind == "static" and not flops):
        findings.fail("async_pin", f"{name}: an asynchronous pin is driven from {crossing.source}, "
                                   f"which only a reset synchronizer may take")
        return
    if kind == "reset":
        if crossing.pin_class != "async":
            findings.fail("reset_data", f"{name}: a reset synchronizer takes {crossing.source} on a data pin")
        else:
            check_reset_chain(netlist, crossing, name, findings)
        return

    if from_memory and kind in ("handshake", "fifo"):
        # the memory word is the held payload, and a read register may load it on every cycle
        return
    if kind == "handshake":
        held = True
    elif kind == "static":
        held = all(netlist.holds(cell, index) for cell, index in flops)
    else:
        held = False
    if held:
        loose = [(cell, index) for cell, index in flops if not netlist.holds(cell, index)]
        if loose:
            findings.fail("hold", f"{name}: {len(loose)} of {len(flops)} bits take held data from "
                                  f"{crossing.source} on every cycle with no load condition, "
                                  f"e.g. {netlist.flop_bit(*loose[0])}")
        return

    mixed = [(label, sources) for label, sources in sorted(crossing.bits.items()) if len(sources) != 1]
    if mixed:
        label, sources = mixed[0]
        shown = ", ".join(sources[:4]) + (" ..." if len(sources) > 4 else "")
        findings.fail("logic", f"{name}: {len(mixed)} of {len(crossing.bits)} bits are fed through logic by more "
                               f"than one bit of {crossing.source}, e.g. {label} by {shown}")
    if crossing.other_domains:
        label, others = sorted(crossing.other_domains.items())[0]
        findings.fail("logic", f"{name}: {len(crossing.other_domains)} bits are fed through logic from "
                               f"{crossing.source} and other domains, e.g. {label} also from {', '.join(others)}")
    spread = []
    for cell, index in flops:
        loads = netlist.state_loads(netlist.cells[cell]["connections"]["Q"][index])
        load = next(iter(loads)) if len(loads) == 1 else None
        if load is None or load[1] != "D" or netlist.cells[load[0]]["type"] not in FLOP_TYPES:
            spread.append((cell, index, len(loads)))
    if spread:
        cell, index, count = spread[0]
        findings.fail("fanout", f"{name}: {len(spread)} first-stage bits feed other logic than one second stage, "
                                f"e.g. {netlist.flop_bit(cell, index)} feeds {count} capture points")


def check_reset_chain(netlist, crossing, name, findings):
    # every stage loads a constant or the stage before it, so the release passes at least two flops
    captured = set(crossing.flops)
    outputs = {netlist.cells[cell]["connections"]["Q"][index]: (cell, index) for cell, index in captured}
    first = 0
    for cell, index in captured:
        data = netlist.through_buffers(netlist.cells[cell]["connections"]["D"][index])
        if not isinstance(data, int):
            first += 1
        elif data not in outputs:
            findings.fail("reset_chain", f"{name}: {netlist.flop_bit(cell, index)} loads logic "
                                         f"rather than a constant or the previous stage")
    if first != 1 or len(captured) < 2:
        findings.fail("reset_chain", f"{name}: {len(captured)} flops with {first} first stages, "
                                     f"where one chain of at least two is needed")


def structural(netlist_path, top, table, listing):
    findings = Findings()
    netlist = Netlist(netlist_path, table, top)
    crossings = find_crossings(netlist)
    used = set()
    for crossing in crossings:
        for row in table.rows:
            if covers(row["source"], crossing.source) and covers(row["destination"], crossing.destination) \
                    and match_row(row, crossing.capture, crossing.launches):
                crossing.row = row
                used.add(row["crossing"])
                break
        if crossing.row is None:
            launches = sorted(crossing.launches)
            shown = ", ".join(launches[:4]) + (" ..." if len(launches) > 4 else "")
            findings.fail("unlisted", f"{crossing.capture} ({crossing.pin_class} pin, {len(crossing.bits)} bits) "
                                      f"takes {crossing.source} into {crossing.destination} from {shown}")
        else:
            check_rules(netlist, crossing, findings)
    for row in table.rows:
        if row["crossing"] not in used:
            findings.fail("unused", f"{row['crossing']} (line {row['line']}) matches no crossing in the netlist")

    with open(listing, "w") as handle:
        handle.write("crossing\tsource\tdestination\tpin\tbits\tcapture\tlaunch\n")
        for crossing in crossings:
            row = crossing.row["crossing"] if crossing.row else "UNLISTED"
            handle.write(f"{row}\t{crossing.source}\t{crossing.destination}\t{crossing.pin_class}\t"
                         f"{len(crossing.bits)}\t{crossing.capture}\t{' '.join(sorted(crossing.launches))}\n")
    print(f"crossing_check: {len(crossings)} crossing groups in {len(used)} of {len(table.rows)} table rows, "
          f"listed in {listing}")
    return findings


# routed check

CLOCK_EVENT = re.compile(r"^(posedge|negedge) (\S+)$")
ROUTED_SUFFIX = re.compile(r"(_TRELLIS_(FF|COMB|RAMW|SLICE|IO)|\$).*$")


def routed_domain(table, text, where):
    if text == "<async>":
        return None
    found = CLOCK_EVENT.match(text)
    if not found:
        raise Failure(f"{where}: clock event '{text}' does not parse")
    net = found.group(2)
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    domain = table.routed_nets.get(net)
    if domain is None:
        raise Failure(f"{where}: clock net {found.group(2)} is in no domain of the table")
    return domain


def routed_endpoint_rows(rows, cell, port=None):
    # a capture names a flop, or a pin of a block such as a RAM's read data
    plain = ROUTED_SUFFIX.sub("", cell)
    names = [cell, plain] + ([f"{cell}.{port}"] if port else [])
    matched = []
    for row in rows:
        if any(regex.fullmatch(name) for regex in row["routed_regex"] for name in names) \
                or any(glob_match(pattern, name) for pattern in row["routed_patterns"] for name in names):
            matched.append(row)
    return matched


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Failure(f"{where}: delay {value!r} is not a number")
    return float(value)


def setup_allowance(paths, report_path):
    # the largest setup time of any capture in the report is added to every arrival
    setups = []
    for index, path in enumerate(paths):
        try:
            setups += [number(step["delay"], f"{report_path} critical path {index}") for step in path["path"]
                       if step["type"] == "setup"]
        except (KeyError, TypeError):
            raise Failure(f"{report_path} critical path {index} does not have the expected path fields") from None
    if not setups:
        raise Failure(f"{report_path} has no setup step in its critical paths")
    return max(setups)


def routed_arrivals(report, table, report_path, prefix):
    # nextpnr gives each endpoint one arrival per launching clock but names only the net's first launch, so an
    # endpoint with several arrivals is judged with its launch left open
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        raise Failure(f"{report_path} has no detailed_net_timings section (nextpnr --detailed-timing-report)")
    groups = defaultdict(list)
    for index, net in enumerate(nets):
        where = f"{report_path} net {index}"
        try:
            launch = routed_domain(table, net["event"], where) or ASYNC
            for endpoint in net["endpoints"]:
                capture = routed_domain(table, endpoint["event"], where)
                delay = endpoint["delay"]
                if not isinstance(delay, list) or len(delay) != 2:
                    raise Failure(f"{where}: endpoint delay {delay!r} is not a pair")
                key = (prefix + endpoint["cell"], endpoint["port"], capture)
                groups[key].append((launch, number(delay[1], where), net["net"]))
        except (KeyError, TypeError):
            raise Failure(f"{where} does not have the expected event, net, endpoints, cell, port and delay "
                          "fields") from None
    arrivals = []
    for (cell, port, capture), entries in groups.items():
        if capture is None:
            continue
        if len(entries) == 1:
            launch, latest, name = entries[0]
            if launch != capture:
                arrivals.append({"source": launch, "destination": capture, "arrival": latest, "net": name,
                                 "cell": cell, "port": port})
            continue
        for _, latest, name in entries:
            arrivals.append({"source": None, "destination": capture, "arrival": latest, "net": name,
                             "cell": cell, "port": port})
    return arrivals


def routed(report_path, table, summary, prefix=""):
    findings = Findings()
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        raise Failure(f"missing report {report_path}") from None
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} is not JSON: {error}") from None
    if not isinstance(report, dict):
        raise Failure(f"{report_path} is not a nextpnr report")
    paths = report.get("critical_paths")
    if not isinstance(paths, list) or not paths:
        raise Failure(f"{report_path} has no critical_paths section")
    setup = setup_allowance(paths, report_path)
    arrivals = routed_arrivals(report, table, report_path, prefix)
    if not arrivals:
        raise Failure(f"{report_path} has no cross-domain path, so it cannot be the report of the design")

    # every routed endpoint of a cross-domain path is judged by the bound of the rows that own it
    worst = {}
    counts = defaultdict(int)
    checked = set()
    for item in arrivals:
        source, destination, cell = item["source"], item["destination"], item["cell"]
        total = item["arrival"] + setup
        endpoint = f"{cell}.{item['port']} (net {item['net']}, {total:.3f} ns)"
        checked.add((source, destination, cell, item["port"]))
        if source is None:
            rows = [row for row in table.rows if covers(row["destination"], destination)]
            sources = {row["crossing"]: [name for name in table.domain_names(row["source"]) if name != destination]
                       for row in rows}
        else:
            rows = table.rows_for(source, destination)
            sources = {row["crossing"]: [source] for row in rows}
        if source is None and not routed_endpoint_rows(rows, cell, item["port"]):
            findings.fail("unmatched", f"{destination}: path into {endpoint} from more than one clock, one of them "
                                       f"another domain, which no crossing into {destination} lists")
            continue
        if not rows:
            findings.fail("unbounded", f"{source} -> {destination}: no crossing of the table has this pair, "
                                       f"path into {endpoint}")
            continue
        owners = routed_endpoint_rows(rows, cell, item["port"])
        if not owners:
            findings.fail("unmatched", f"{source} -> {destination}: path into {endpoint}, which no crossing of "
                                       f"this pair lists")
            continue
        pair = f"{source} -> {destination}" if source else f"(launch not named) -> {destination}"
        for row in owners:
            if not sources[row["crossing"]]:
                continue
            bound = min(table.bound(row, name, destination) for name in sources[row["crossing"]])
            if row["timing"] != "path":
                findings.fail("declared", f"{row['crossing']} is declared {row['timing']} but has a routed path "
                                          f"into {endpoint}")
            elif total > bound:
                findings.fail("over", f"{row['crossing']}: {pair} path into {endpoint} exceeds the bound "
                                      f"{bound:.3f} ns")
            counts[row["crossing"]] += 1
            previous = worst.get(row["crossing"])
            if previous is None or total - bound > previous["margin"]:
                worst[row["crossing"]] = {"margin": total - bound, "total": total, "bound": bound, "pair": pair,
                                          "endpoint": f"{cell}.{item['port']}"}

    # the worst path of each pair must be among the endpoints read from the detailed section
    for index, path in enumerate(paths):
        where = f"{report_path} critical path {index}"
        try:
            source = routed_domain(table, path["from"], where) or ASYNC
            destination = routed_domain(table, path["to"], where)
            last = path["path"][-1]["to"]
            key = (source, destination, prefix + last["cell"], last["port"])
        except (KeyError, TypeError, IndexError):
            raise Failure(f"{where} does not have the expected from, to and path fields") from None
        if destination is not None and source != destination and key not in checked \
                and (None, destination, key[2], key[3]) not in checked:
            findings.fail("incomplete", f"{source} -> {destination}: the worst path into {key[2]}.{key[3]} is "
                                        "missing from the detailed net timings")

    # a row that must be timed and has no routed path was renamed or removed by synthesis
    lines = []
    for row in table.rows:
        if prefix and not any(pattern.startswith(prefix) for pattern in row["instance"].split()):
            continue
        found = worst.get(row["crossing"])
        if found is None:
            verdict = "no path" if row["timing"] == "path" else row["timing"]
            if row["timing"] == "path":
                findings.fail("unrouted", f"{row['crossing']}: no routed path into its capture flops was found")
            lines.append(f"{row['crossing']}\t{row['timing']}\t0\t-\t-\t-\t-\t{verdict}")
            continue
        verdict = "ok" if found["margin"] <= 0 and row["timing"] == "path" else "FAIL"
        lines.append(f"{row['crossing']}\t{row['timing']}\t{counts[row['crossing']]}\t{found['pair']}\t{found['bound']:.3f}"
                     f"\t{found['total']:.3f}\t{found['endpoint']}\t{verdict}")

    with open(summary, "w") as handle:
        handle.write(f"# arrival plus the largest setup time of the report ({setup:.3f} ns)\n")
        handle.write("crossing\ttiming\tendpoints\tworst_pair\tbound_ns\tworst_ns\tworst_endpoint\tverdict\n")
        handle.write("\n".join(lines) + "\n")
    print(f"crossing_check: {len(arrivals)} cross-domain endpoint arrivals in {report_path}, summary in {summary}")
    return findings


# documentation table

def describe_bound(table, row):
    values = set()
    for source in table.domain_names(row["source"]):
        for destination in table.domain_names(row["destination"]):
            if source != destination:
                values.add(round(table.bound(row, source, destination), 3))
    low, high = min(values), max(values)
    span = f"{low:g} ns" if low == high else f"{low:g} to {high:g} ns"
    if row["timing"] == "memory":
        return f"{row['bound']} = {span}, through a RAM, no routed path"
    if row["timing"] == "untimed":
        return f"{row['bound']} = {span}, source not timed by nextpnr"
    return f"{row['bound']} = {span}"


def rst_rows(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    return lines + [""]


def write_rst(table, path):
    def domains(patterns):
        return ", ".join(pattern.replace("[*]", "[i]") for pattern in patterns.split())

    crossings = [[row["crossing"], domains(row["source"]), domains(row["destination"]), row["signal"],
                  KINDS[row["kind"]], f"{row['module']}, ``{row['instance'].replace(' ', '``, ``')}``",
                  describe_bound(table, row), row["reason"]] for row in table.rows]
    pairs = []
    names = list(table.domains)
    for source in names:
        for destination in names:
            rows = table.rows_for(source, destination) if source != destination else []
            if rows:
                bounds = {row["crossing"]: table.bound(row, source, destination) for row in rows}
                tightest = min(bounds, key=bounds.get)
                pairs.append([source, destination, f"{bounds[tightest]:g}", tightest,
                              ", ".join(row["crossing"] for row in rows)])
    clocks = [[row["domain"], row["period"], row["source"].replace("port:", "pin ").replace("cell:", ""),
               row["routed"]] for row in table.domain_rows]
    lines = [".. generated by scripts/crossing_check.py from constr/crossings.tsv and constr/crossing_domains.tsv",
             ""]
    lines += rst_rows("Crossings", ["crossing", "from", "to", "signal", "kind", "module and instance", "bound",
                                    "reason"], crossings, [12, 9, 9, 16, 9, 17, 10, 18])
    lines += rst_rows("Bound of each clock pair", ["from", "to", "bound, ns", "set by", "crossings"], pairs)
    lines += rst_rows("Clock domains", ["domain", "period, ns", "source in the netlist", "routed clock net"], clocks)
    Path(path).write_text("\n".join(lines))


def report(findings, name):
    for tag, message in findings.errors:
        print(f"crossing_check: [{tag}] {message}", file=sys.stderr)
    if findings.errors:
        print(f"crossing_check: {name} check failed with {len(findings.errors)} violations", file=sys.stderr)
        return 1
    print(f"crossing_check: {name} check passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--domains", default=str(DOMAINS))
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("elaborate", help="elaborate the RTL into a flat JSON netlist")
    command.add_argument("--out", required=True)
    command.add_argument("--top", default=TOP)
    command.add_argument("--source", action="append", default=[], help="a source file instead of the RTL folders")
    command = commands.add_parser("structural", help="check the crossings of a flat JSON netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", default=TOP)
    command.add_argument("--listing", required=True)
    command = commands.add_parser("routed", help="check the cross-domain paths of a nextpnr report")
    command.add_argument("--report", required=True)
    command.add_argument("--summary", required=True)
    command.add_argument("--prefix", default="", help="instance path of an out-of-context unit, with its final dot")
    command = commands.add_parser("rst", help="write the crossing table for the documentation")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "elaborate":
            elaborate(arguments.out, arguments.top, arguments.source)
            return 0
        table = Table(Path(arguments.table), Path(arguments.domains))
        if arguments.command == "rst":
            write_rst(table, arguments.out)
            return 0
        if arguments.command == "structural":
            return report(structural(arguments.netlist, arguments.top, table, arguments.listing), "structural")
        return report(routed(arguments.report, table, arguments.summary, arguments.prefix), "routed")
    except Failure as error:
        print(f"crossing_check: [error] {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
