#!/usr/bin/env python3
"""Opens the carry pins of CCU2C cells that no logic reads (doc/area.rst, *Carry chains*).

usage: carry_trim.py INPUT.json OUTPUT.json
"""
import json
import os
import sys

LUT_PINS = "ABCD"


class NetlistError(Exception):
    pass


def lut4_is_zero(init, pins):
    """True when the LUT4 of INIT (16 characters, bit 15 first) is 0 for every value of its untied inputs."""
    for index in range(16):
        reachable = all(not (isinstance(bit, str) and bit in "01") or int(bit) == (index >> k) & 1
                        for k, bit in enumerate(pins))
        if reachable and init[15 - index] == "1":
            return False
    return True


def carry_in_unused(init, inject, pins, s0, loads):
    """The low half passes on its LUT2 whatever its carry-in, and its sum is not read."""
    return inject == "NO" and lut4_is_zero(init, pins) and (isinstance(s0, str) or s0 not in loads)


def loads_of(module):
    """Net bits read by a cell input or leaving the module through a port."""
    loads = set()
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions")
        if directions is None:
            raise NetlistError(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                loads.update(bit for bit in bits if not isinstance(bit, str))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            loads.update(bit for bit in port["bits"] if not isinstance(bit, str))
    return loads


def single_bit(cell, name, port):
    bits = cell["connections"].get(port)
    if bits is None or len(bits) != 1:
        raise NetlistError(f"CCU2C {name} has no single-bit {port} connection")
    return bits[0]


def trim(netlist):
    opened_cout = opened_cin = chains = 0
    for module in netlist["modules"].values():
        loads = loads_of(module)
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "CCU2C":
                continue
            connections = cell["connections"]
            cout = single_bit(cell, name, "COUT")
            cin = single_bit(cell, name, "CIN")
            s0 = single_bit(cell, name, "S0")
            pins = [single_bit(cell, name, pin + "0") for pin in LUT_PINS]
            init = str(cell["parameters"].get("INIT0", ""))
            inject = cell["parameters"].get("INJECT1_0")
            if len(init) != 16 or set(init) - set("01") or inject not in ("NO", "YES"):
                raise NetlistError(f"CCU2C {name} has no readable INIT0 and INJECT1_0")
            if isinstance(cin, str):
                chains += 1
            if not isinstance(cout, str) and cout not in loads:
                connections["COUT"] = ["x"]
                opened_cout += 1
            if isinstance(cin, str) and cin in "01" and carry_in_unused(init, inject, pins, s0, loads):
                connections["CIN"] = ["x"]
                opened_cin += 1
    return chains, opened_cout, opened_cin


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    source, target = argv[1], argv[2]
    try:
        with open(source) as handle:
            netlist = json.load(handle)
        if not isinstance(netlist.get("modules"), dict) or not netlist["modules"]:
            raise NetlistError("no modules")
        chains, opened_cout, opened_cin = trim(netlist)
    except (OSError, ValueError, KeyError, TypeError, NetlistError) as error:
        print(f"carry_trim: FAIL ({source}: {error})", file=sys.stderr)
        return 1
    partial = target + ".partial"
    with open(partial, "w") as handle:
        json.dump(netlist, handle)
    os.replace(partial, target)
    print(f"carry_trim: {chains} chains with a constant or open carry-in, {opened_cout} unused COUT opened, "
          f"{opened_cin} unused carry-in opened")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
