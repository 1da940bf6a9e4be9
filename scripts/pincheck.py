#!/usr/bin/env python3
"""Check the pin, bank and clock plan against the Trellis package database."""

import argparse
import csv
import json
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# the messages name the script that was run, which may be one that imports this module
PROGRAM = Path(sys.argv[0]).stem

VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "TERMINATION", "HYSTERESIS",
              "OPENDRAIN", "CLAMP"}
SYSCONFIG_KEYS = {"SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG", "DONE_EX",
                  "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
                  "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF"}
LR_BANKS = {2, 3, 6, 7}
PLL_SITES = {"UL": "left", "LL": "left", "UR": "right", "LR": "right"}
ECLK_PLL_OUTPUTS = {"CLKOP", "CLKOS"}
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
VCO_MIN, VCO_MAX = 400.0, 800.0


class Plan:
    def __init__(self):
        self.errors = []

    def fail(self, tag, message):
        self.errors.append((tag, message))


def find_database(explicit):
    if explicit:
        return Path(explicit)
    if os.environ.get("TRELLIS_DB"):
        return Path(os.environ["TRELLIS_DB"])
    ecppack = shutil.which("ecppack")
    if not ecppack:
        raise SystemExit(f"{PROGRAM}: TRELLIS_DB is not set and ecppack is not on PATH")
    return Path(ecppack).resolve().parent.parent / "share" / "trellis" / "database"


def read_table(path, columns):
    if not path.is_file():
        raise SystemExit(f"{PROGRAM}: missing table {path}")
    with open(path, newline="") as handle:
        numbered = [(number, line) for number, line in enumerate(handle, start=1) if not line.startswith("#")]
    reader = csv.DictReader((line for _, line in numbered), delimiter="\t")
    if reader.fieldnames != columns:
        raise SystemExit(f"{PROGRAM}: {path}: header must be {' '.join(columns)}")
    rows = []
    for (number, _), row in zip(numbered[1:], reader):
        if None in row or any(value is None or value == "" for value in row.values()):
            raise SystemExit(f"{PROGRAM}: {path}:{number}: incomplete row")
        row["line"] = number
        row["file"] = path.name
        rows.append(row)
    return rows


def load_package(database, device, package):
    path = database / "ECP5" / device / "iodb.json"
    if not path.is_file():
        raise SystemExit(f"{PROGRAM}: missing package database {path}")
    with open(path) as handle:
        iodb = json.load(handle)
    if package not in iodb["packages"]:
        raise SystemExit(f"{PROGRAM}: package {package} not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    last_col = max(m["col"] for m in iodb["pio_metadata"])
    pins = {}
    for pin, place in iodb["packages"][package].items():
        key = (place["row"], place["col"], place["pio"])
        meta = metadata.get(key)
        if meta is None:
            continue
        row, col, pio = key
        if col == 0:
            side, pad = "left", f"PL{row}{pio}"
        elif row == 0:
            side, pad = "top", f"PT{col}{pio}"
        elif col == last_col:
            side, pad = "right", f"PR{row}{pio}"
        else:
            side, pad = "bottom", f"PB{col}{pio}"
        pins[pin] = {"key": key, "bank": meta["bank"], "function": meta.get("function", ""),
                     "dqs": meta.get("dqs", ""), "side": side, "pad": pad}
    by_key = {info["key"]: pin for pin, info in pins.items()}
    for pin, info in pins.items():
        row, col, pio = info["key"]
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[pio]
        info["complement"] = by_key.get((row, col, partner))
        info["edge_order"] = (row if side_is_vertical(info["side"]) else col, "ABCD".index(pio))
    return pins


def side_is_vertical(side):
    return side in ("left", "right")


def parse_lpf(path, plan):
    if not path.is_file():
        raise SystemExit(f"{PROGRAM}: missing constraint file {path}")
    statements = []
    pending, start = "", None
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = re.split(r"#|//", raw, maxsplit=1)[0]
        if not line.strip():
            continue
        if start is None:
            start = number
        pending += " " + line
        while ";" in pending:
            text, pending = pending.split(";", 1)
            statements.append((start, text.strip()))
            start = number if pending.strip() else None
    if pending.strip():
        plan.fail("parse", f"{path.name}:{start}: statement without a closing semicolon")

    lpf = {"locate": {}, "iobuf": {}, "frequency": {}, "sysconfig": {}}
    for number, text in statements:
        where = f"{path.name}:{number}"
        try:
            words = shlex.split(text)
        except ValueError as error:
            plan.fail("parse", f"{where}: {error}")
            continue
        if len(words) == 5 and words[0] == "LOCATE" and words[1] == "COMP" and words[3] == "SITE":
            port, site = words[2], words[4]
            if port in lpf["locate"]:
                plan.fail("duplicate_port", f"{where}: {port} is located twice")
            lpf["locate"][port] = (site, number)
        elif len(words) >= 4 and words[0] == "IOBUF" and words[1] == "PORT":
            port, settings = words[2], {}
            for item in words[3:]:
                key, equals, value = item.partition("=")
                if not equals or key not in IOBUF_KEYS:
                    plan.fail("parse", f"{where}: unknown IOBUF setting {item}")
                    continue
                settings[key] = value
            if port in lpf["iobuf"]:
                plan.fail("duplicate_port", f"{where}: {port} has two IOBUF statements")
            lpf["iobuf"][port] = (settings, number)
        elif len(words) == 5 and words[0] == "FREQUENCY" and words[1] in ("PORT", "NET") \
                and words[4].upper() == "MHZ" and re.fullmatch(r"[0-9]+(\.[0-9]+)?", words[3]):
            lpf["frequency"][(words[1], words[2])] = (float(words[3]), number)
        elif len(words) >= 2 and words[0] == "SYSCONFIG":
            for item in words[1:]:
                key, equals, value = item.partition("=")
                if not equals or key not in SYSCONFIG_KEYS:
                    plan.fail("parse", f"{where}: unknown SYSCONFIG setting {item}")
                lpf["sysconfig"][key] = value
        else:
            plan.fail("parse", f"{where}: unparsed statement '{text}'")
    return lpf


def port_base(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def check_ports(plan, ports, banks, lpf, pins):
    bank_rows = {int(row["bank"]): row for row in banks}
    placed = {}
    names = set()
    for row in ports:
        port = row["port"]
        if port in names:
            plan.fail("table", f"{row['file']}:{row['line']}: {port} listed twice")
        names.add(port)
        if row["dir"] not in ("in", "out", "inout"):
            plan.fail("table", f"{row['file']}:{row['line']}: {port} has direction {row['dir']}")
        if row["standard"] not in VOLTAGE:
            plan.fail("table", f"{row['file']}:{row['line']}: {port} has unknown standard {row['standard']}")

        if port not in lpf["locate"]:
            plan.fail("missing_port", f"{port} has no LOCATE")
            continue
        if port not in lpf["iobuf"] or "IO_TYPE" not in lpf["iobuf"][port][0]:
            plan.fail("missing_port", f"{port} has no IOBUF IO_TYPE")
        site, number = lpf["locate"][port]
        if site not in pins:
            plan.fail("no_pin", f"{port} on {site}, which is not a pin of the package")
            continue
        placed[port] = site
        info = pins[site]
        planned = int(row["bank"])
        if info["bank"] != planned:
            plan.fail("bank", f"{port} on {site} in bank {info['bank']}, planned bank {planned}")
        if planned not in bank_rows:
            plan.fail("table", f"{port} planned in bank {planned}, which banks.tsv does not list")
        elif bank_rows[planned]["side"] != info["side"] and info["bank"] == planned:
            plan.fail("table", f"banks.tsv gives bank {planned} side {bank_rows[planned]['side']}, "
                               f"the package puts it on the {info['side']}")

        settings = lpf["iobuf"].get(port, ({}, 0))[0]
        io_type = settings.get("IO_TYPE")
        if io_type and io_type != row["standard"]:
            plan.fail("standard", f"{port} has IO_TYPE {io_type}, planned {row['standard']}")
        if io_type == "LVDS":
            if info["bank"] not in LR_BANKS:
                plan.fail("lvds_bank", f"{port} is LVDS on {site} in bank {info['bank']}, "
                                       "which is not a left or right bank")
            pio = info["key"][2]
            if pio not in ("A", "C"):
                plan.fail("true_pin", f"{port} is LVDS on {site} ({info['pad']}), not a true (A or C) pin")
            if row["dir"] != "in" and pio != "A":
                plan.fail("lvds_out", f"{port} is an LVDS output on {site} ({info['pad']}), "
                                      "the true LVDS driver exists only on A/B pairs")
            if row["dir"] == "in" and settings.get("DIFFRESISTOR") != "100":
                plan.fail("termination", f"{port} is an LVDS input without DIFFRESISTOR=100")
            if row["dir"] != "in" and "DIFFRESISTOR" in settings:
                plan.fail("termination", f"{port} is an LVDS output with input termination")
        if "DRIVE" in settings and row["dir"] == "in":
            plan.fail("standard", f"{port} is an input with DRIVE set")
        if "DRIVE" in settings and VOLTAGE.get(row["standard"]) != 3.3:
            plan.fail("standard", f"{port} sets DRIVE, which Trellis ignores below 3.3 V")
        if row["role"] == "clock" and not info["function"].startswith("PCLKT"):
            plan.fail("pclk", f"{port} is a forwarded clock on {site}, which is not a PCLK true pin "
                              f"({info['function'] or 'no function'})")
        if row["role"] == "reference" and not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", info["function"]):
            plan.fail("pll_input", f"{port} is a PLL reference on {site}, which is not a PLL true input "
                                   f"({info['function'] or 'no function'})")

    for port in lpf["locate"]:
        if port not in names:
            plan.fail("unknown_port", f"LOCATE of {port}, which is not a port of the top")
    for port in lpf["iobuf"]:
        if port not in names:
            plan.fail("unknown_port", f"IOBUF of {port}, which is not a port of the top")

    users = {}
    for port, site in placed.items():
        users.setdefault(site, []).append(port)
    for site, owners in users.items():
        if len(owners) > 1:
            plan.fail("duplicate_pin", f"pin {site} is used by {', '.join(sorted(owners))}")

    by_port = {row["port"]: row for row in ports}
    for port, site in placed.items():
        settings = lpf["iobuf"].get(port, ({}, 0))[0]
        if settings.get("IO_TYPE") != "LVDS":
            continue
        complement = pins[site]["complement"]
        if complement in users:
            plan.fail("complement", f"{port} on {site} needs its complement pin {complement}, "
                                    f"which is used by {', '.join(users[complement])}")

    voltages = {}
    for port, site in placed.items():
        bank = pins[site]["bank"]
        voltage = VOLTAGE.get(by_port[port]["standard"])
        voltages.setdefault(bank, set()).add(voltage)
        planned = bank_rows.get(bank)
        if planned and float(planned["vccio"]) != voltage:
            plan.fail("vccio", f"{port} needs VCCIO {voltage} V in bank {bank}, planned {planned['vccio']} V")
    for bank, values in voltages.items():
        if len(values) > 1:
            plan.fail("vccio", f"bank {bank} mixes VCCIO {sorted(values)}")

    for row in ports:
        key = ("PORT", row["port"])
        if row["mhz"] != "-" and row["dir"] == "in":
            if key not in lpf["frequency"]:
                plan.fail("frequency", f"clock input {row['port']} has no FREQUENCY")
            elif abs(lpf["frequency"][key][0] - float(row["mhz"])) > 1e-6:
                plan.fail("frequency", f"{row['port']} is constrained to {lpf['frequency'][key][0]} MHz, "
                                       f"planned {row['mhz']} MHz")
    for (kind, target) in lpf["frequency"]:
        if kind == "PORT" and (target not in by_port or by_port[target]["mhz"] == "-"):
            plan.fail("frequency", f"FREQUENCY on port {target}, which is not a planned clock input")

    buses = {}
    for row in ports:
        base, index = port_base(row["port"])
        if index is not None and row["port"] in placed:
            buses.setdefault((row["group"], base), []).append((index, pins[placed[row["port"]]]["edge_order"]))
    for (group, base), members in buses.items():
        order = [edge for _, edge in sorted(members)]
        if order != sorted(order) and order != sorted(order, reverse=True):
            plan.fail("order", f"{base} in group {group} is not in index order along the edge")
    return placed


def parse_outputs(text):
    outputs = {}
    for item in text.split():
        name, equals, value = item.partition("=")
        mhz, _, phase = value.partition("/")
        outputs[name] = (float(mhz), float(phase or 0))
    return outputs


def vco_candidates(frequencies):
    common = None
    for mhz in frequencies:
        options = {round(mhz * divider, 6) for divider in range(1, 129) if VCO_MIN <= mhz * divider <= VCO_MAX}
        common = options if common is None else common & options
    return sorted(common or [])


def check_clocks(plan, plls, clocks, ports, placed, pins):
    by_port = {row["port"]: row for row in ports}
    sites = {}
    pll_outputs = {}
    if len(plls) > 4:
        plan.fail("pll_count", f"{len(plls)} PLLs planned, the device has 4")
    for row in plls:
        name, site = row["pll"], row["site"]
        if site not in PLL_SITES:
            plan.fail("pll_site", f"PLL {name} on unknown site {site}")
        if site in sites:
            plan.fail("pll_site", f"PLLs {sites[site]} and {name} share site {site}")
        sites[site] = name
        try:
            outputs = parse_outputs(row["outputs"])
        except ValueError:
            plan.fail("table", f"{row['file']}:{row['line']}: unreadable outputs '{row['outputs']}'")
            continue
        for output in outputs:
            if output not in PLL_OUTPUTS:
                plan.fail("table", f"{row['file']}:{row['line']}: unknown output {output}")
        pll_outputs[name] = (site, outputs)
        frequencies = {mhz for mhz, _ in outputs.values()}
        if {112.5, 125.0} <= frequencies:
            plan.fail("pll_mix", f"PLL {name} serves both 112.5 MHz and 125 MHz")
        if not vco_candidates(frequencies):
            plan.fail("vco", f"PLL {name}: no VCO between {VCO_MIN:.0f} and {VCO_MAX:.0f} MHz "
                             f"divides to {sorted(frequencies)} MHz")
        reference = by_port.get(row["reference"])
        if reference is None or reference["role"] != "reference":
            plan.fail("table", f"PLL {name} references {row['reference']}, which is not a reference port")

    bank_eclks, side_dividers, nets = {}, {}, set()
    for row in clocks:
        where = f"{row['file']}:{row['line']}"
        bank, eclk = int(row["bank"]), int(row["eclk"])
        if bank not in LR_BANKS:
            plan.fail("eclk", f"{where}: bank {bank} has no edge clocks")
            continue
        side = "left" if bank in (6, 7) else "right"
        if eclk not in (0, 1):
            plan.fail("eclk", f"{where}: edge clock index {eclk}")
        if (bank, eclk) in bank_eclks:
            plan.fail("eclk", f"{where}: bank {bank} ECLK{eclk} already carries {bank_eclks[(bank, eclk)]}")
        bank_eclks[(bank, eclk)] = row["edge_clock"]
        if row["net"] in nets:
            plan.fail("table", f"{where}: net {row['net']} listed twice")
        nets.add(row["net"])

        divider = row["divider"]
        if divider != "-":
            match = re.fullmatch(r"([LR])([01])", divider)
            if not match:
                plan.fail("table", f"{where}: unknown divider {divider}")
            else:
                if (match.group(1) == "L") != (side == "left"):
                    plan.fail("clkdiv", f"{where}: divider CLKDIV_{divider} is not on the {side} side")
                if int(match.group(2)) != eclk:
                    plan.fail("clkdiv", f"{where}: CLKDIV_{divider} can only divide ECLK{match.group(2)}, "
                                        f"not ECLK{eclk}")
                if divider in side_dividers:
                    plan.fail("clkdiv", f"{where}: CLKDIV_{divider} already divides {side_dividers[divider]}")
                side_dividers[divider] = row["edge_clock"]

        source = row["source"]
        if source in by_port:
            site = placed.get(source)
            if site is None:
                continue
            function = pins[site]["function"]
            pin_bank = pins[site]["bank"]
            if not function.startswith("PCLKT") or pin_bank not in ((6, 7) if side == "left" else (2, 3)):
                plan.fail("eclk_source", f"{where}: {source} on {site} ({function or 'no function'}) "
                                         f"cannot drive a {side} edge clock")
        else:
            pll, _, output = source.partition(".")
            if pll not in pll_outputs:
                plan.fail("eclk_source", f"{where}: source {source} is neither a port nor a PLL output")
                continue
            site, outputs = pll_outputs[pll]
            if output not in outputs:
                plan.fail("eclk_source", f"{where}: PLL {pll} has no output {output}")
            if output not in ECLK_PLL_OUTPUTS:
                plan.fail("eclk_source", f"{where}: only CLKOP and CLKOS reach an edge clock, not {output}")
            if PLL_SITES.get(site) != side:
                plan.fail("eclk_source", f"{where}: PLL {pll} at {site} cannot reach a {side} edge clock")

    for bank in LR_BANKS:
        used = [key for key in bank_eclks if key[0] == bank]
        if len(used) > 2:
            plan.fail("eclk", f"bank {bank} needs {len(used)} edge clocks, it has 2")
    for side in "LR":
        used = [key for key in side_dividers if key[0] == side]
        if len(used) > 2:
            plan.fail("clkdiv", f"side {side} needs {len(used)} dividers, it has 2")
    return bank_eclks, side_dividers


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def write_rst(path, ports, banks, plls, clocks, placed, pins, lpf):
    by_port = {row["port"]: row for row in ports}
    lines = [".. generated by scripts/pincheck.py --rst from the constraint file and the tables in constr/", ""]
    for bank_row in sorted(banks, key=lambda row: int(row["bank"])):
        bank = int(bank_row["bank"])
        members = [port for port, site in placed.items() if pins[site]["bank"] == bank]
        members.sort(key=lambda port: pins[placed[port]]["edge_order"])
        rows = []
        for port in members:
            info = pins[placed[port]]
            lvds = by_port[port]["standard"] == "LVDS"
            rows.append([f"``{port}``", placed[port], info["complement"] if lvds else "", info["pad"],
                         info["function"], by_port[port]["standard"], by_port[port]["dir"]])
        lines.append(f"Bank {bank} ({bank_row['side']}, VCCIO {bank_row['vccio']} V)")
        lines.append("~" * len(lines[-1]))
        lines.append("")
        lines.extend(rst_table(f"Bank {bank}", ["port", "pin", "complement", "pad", "function", "standard",
                                                "dir"], rows))
    rows = [[row["edge_clock"], f"``{row['source']}``", row["bank"], f"ECLK{row['eclk']}",
             "" if row["divider"] == "-" else f"CLKDIV_{row['divider']}"] for row in clocks]
    lines.append("Edge clocks")
    lines.append("~~~~~~~~~~~")
    lines.append("")
    lines.extend(rst_table("Edge clocks and dividers", ["clock", "source", "bank", "ECLK",
                                                         "divider"], rows))
    rows = [[row["pll"], f"PLL_{row['site']}", f"``{row['reference']}``",
             ", ".join(f"{name} {mhz:g} MHz" + (f" at {phase:g} degrees" if phase else "")
                       for name, (mhz, phase) in parse_outputs(row["outputs"]).items())] for row in plls]
    lines.append("PLLs")
    lines.append("~~~~")
    lines.append("")
    lines.extend(rst_table("PLL allocation", ["PLL", "site", "reference", "outputs"], rows))
    Path(path).write_text("\n".join(lines).rstrip() + "\n")


def add_plan_arguments(parser):
    parser.add_argument("--ports", default=ROOT / "constr" / "ports.tsv", type=Path)
    parser.add_argument("--banks", default=ROOT / "constr" / "banks.tsv", type=Path)
    parser.add_argument("--clocks", default=ROOT / "constr" / "clocks.tsv", type=Path)
    parser.add_argument("--plls", default=ROOT / "constr" / "plls.tsv", type=Path)
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--package", default="CABGA756")
    parser.add_argument("--database", help="Trellis database folder (default: TRELLIS_DB, or beside ecppack)")


def read_plan(args):
    pins = load_package(find_database(args.database), args.device, args.package)
    ports = read_table(args.ports, ["port", "dir", "standard", "bank", "role", "mhz", "group"])
    banks = read_table(args.banks, ["bank", "side", "vccio", "use"])
    plls = read_table(args.plls, ["pll", "site", "cell", "reference", "outputs"])
    clocks = read_table(args.clocks, ["edge_clock", "source", "bank", "eclk", "divider", "net"])
    return pins, ports, banks, plls, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=ROOT / "constr" / "line_assembler.lpf", type=Path)
    add_plan_arguments(parser)
    parser.add_argument("--rst", help="write the bank, edge clock and PLL tables as reStructuredText")
    args = parser.parse_args()

    plan = Plan()
    pins, ports, banks, plls, clocks = read_plan(args)
    lpf = parse_lpf(args.lpf, plan)

    placed = check_ports(plan, ports, banks, lpf, pins)
    eclks, dividers = check_clocks(plan, plls, clocks, ports, placed, pins)

    if plan.errors:
        for tag, message in plan.errors:
            print(f"pincheck: [{tag}] {message}", file=sys.stderr)
        print(f"pincheck: {len(plan.errors)} violations", file=sys.stderr)
        return 1
    if args.rst:
        write_rst(args.rst, ports, banks, plls, clocks, placed, pins, lpf)
    pairs = sum(1 for row in ports if row["standard"] == "LVDS")
    print(f"pincheck: {args.lpf.name}: {len(ports)} ports, {pairs} LVDS pairs, {len(eclks)} edge clocks, "
          f"{len(dividers)} dividers, {len(plls)} PLLs: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
