# nextpnr pre-pack script of the whole design
# Each beamlet gets a vertical strip of the die, beamlet 0 on the left, and its block RAMs and multipliers are
# fixed in that strip from the line FIFO at the top down to its swath buffer segment at the bottom, so that a
# line and a row stay in one strip and neighbours share the seam between their strips. The other units' block
# RAMs and multipliers are left to the placer.
import re

STRIPS = 16

# row of sites and place in the strip of each kind of cell
ebr_rows = {
    "fifo": (22, 0), "history_a": (22, 1), "history_b": (22, 2),
    "weights": (46, 0), "halo": (46, 1),
    "row_a": (70, 0), "row_b": (70, 1), "bank0": (70, 2),
    "bank1": (82, 0), "bank2": (82, 1), "bank3": (82, 2),
}
# the seam unit's multiplier sits with the across pass, beside the halo stores and weight tables, because in the
# top row it drew the seam units into the band that the position unit, registers and host port need
mult_rows = {"intake": (10, 0), "along_0": (34, 0), "along_1": (34, 1),
             "across_0": (58, 0), "across_1": (58, 1), "seams": (58, 2)}


def classify(name, cell_type):
    if cell_type == "DP16KD":
        patterns = [
            (r"receive\[(\d)\]\.links\.beamlet\[(\d)\]\.line_fifo", lambda m: (8 * int(m[1]) + int(m[2]), "fifo")),
            (r"beamlet\[(\d+)\]\.resampler_b\.history\.copy_a", lambda m: (int(m[1]), "history_a")),
            (r"beamlet\[(\d+)\]\.resampler_b\.history\.copy_b", lambda m: (int(m[1]), "history_b")),
            (r"beamlet\[(\d+)\]\.resampler_b\.weight_table", lambda m: (int(m[1]), "weights")),
            (r"beamlet\[(\d+)\]\.resampler_b\.row_buffer\.copy_a", lambda m: (int(m[1]), "row_a")),
            (r"beamlet\[(\d+)\]\.resampler_b\.row_buffer\.copy_b", lambda m: (int(m[1]), "row_b")),
            (r"core\.seam\[(\d+)\]\.halo", lambda m: (int(m[1]), "halo")),
            (r"buffer\.segment\[(\d+)\]\.store\.bank\[(\d)\]", lambda m: (int(m[1]), "bank" + m[2])),
        ]
    else:
        patterns = [
            (r"beamlet\[(\d+)\]\.resampler_b\.intake\.", lambda m: (int(m[1]), "intake")),
            (r"beamlet\[(\d+)\]\.resampler_b\.seams\.", lambda m: (int(m[1]), "seams")),
            (r"beamlet\[(\d+)\]\.resampler_b\.along\.", lambda m: (int(m[1]), "along")),
            (r"beamlet\[(\d+)\]\.resampler_b\.across\.", lambda m: (int(m[1]), "across")),
        ]
    for pattern, key in patterns:
        match = re.search(pattern, name)
        if match:
            return key(match)
    return None


# sites by row, left to right
sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        loc = ctx.getBelLocation(bel)
        sites.setdefault((kind, loc.y), []).append((loc.x, loc.z, bel))
for row in sites.values():
    row.sort()

# demands by row, in strip order
demands = {}
pairs = {}
for name, cell in ctx.cells:
    if cell.type not in ("DP16KD", "MULT18X18D"):
        continue
    found = classify(name, cell.type)
    if found is None:
        continue
    beamlet, kind = found
    if kind in ("along", "across"):
        pairs.setdefault((beamlet, kind), []).append(name)
        continue
    table = ebr_rows if cell.type == "DP16KD" else mult_rows
    y, place = table[kind]
    demands.setdefault((cell.type, y), []).append((beamlet, place, name))
for (beamlet, kind), names in pairs.items():
    for index, name in enumerate(sorted(names)):
        y, place = mult_rows[f"{kind}_{index}"]
        demands.setdefault(("MULT18X18D", y), []).append((beamlet, place, name))

expected = {("DP16KD", 22): 48, ("DP16KD", 46): 31, ("DP16KD", 70): 48, ("DP16KD", 82): 48,
            ("MULT18X18D", 10): 16, ("MULT18X18D", 34): 32, ("MULT18X18D", 58): 48}
for key, count in expected.items():
    found = len(demands.get(key, []))
    if found != count:
        raise RuntimeError(f"floorplan.py: {found} cells for the {key[0]} row at Y{key[1]}, expected {count}")

# every strip takes an even share of its row's sites, in beamlet order
for key, row in demands.items():
    row.sort()
    free = sites[key]
    for index, (beamlet, place, name) in enumerate(row):
        share = len(free) / STRIPS
        slot = int(beamlet * share + place * share / 3)
        x, z, bel = free[min(slot, len(free) - 1)]
        ctx.cells[name].setAttr("BEL", str(bel))

# The capture side of the position link (the reset copy, the word gathering and the write side of the word
# FIFO) is held in a box beside its pins at X0/Y29, between the block RAM row at Y22 and the multiplier row at
# Y34, so that its 200 MHz paths stay short. Its flip-flops and RAMs are found by their clock, and the logic
# cells of the link that feed only those.
POSITION_BOX = (2, 25, 7, 32)
position_prefixes = ("core.position_link.", "core.link_pos_reset_copy.")
clock_ports = {"TRELLIS_FF": "CLK", "TRELLIS_DPR16X4": "WCK"}

def port_net(cell, wanted):
    for port_name, port in cell.ports:
        if port_name == wanted:
            return port.net
    return None


reset_flops = []
for name, cell in ctx.cells:
    if name.startswith("core.link_pos_reset_copy.") and cell.type == "TRELLIS_FF":
        reset_flops.append(cell)
if len(reset_flops) != 1:
    raise RuntimeError(f"floorplan.py: {len(reset_flops)} flip-flops in core.link_pos_reset_copy, expected 1")
capture_clock = str(port_net(reset_flops[0], "CLK").name)

boxed = set()
for name, cell in ctx.cells:
    port = clock_ports.get(cell.type)
    net = port_net(cell, port) if port and name.startswith(position_prefixes) else None
    if net is not None and str(net.name) == capture_clock:
        boxed.add(name)
if len(boxed) < 20:
    raise RuntimeError(f"floorplan.py: {len(boxed)} position capture cells on {capture_clock}, expected at least 20")

# logic cells whose every load is in the box, repeated until no more join
grown = True
while grown:
    grown = False
    for name, cell in ctx.cells:
        if name in boxed or not name.startswith(position_prefixes) or cell.type in clock_ports:
            continue
        loads = []
        for port_name, port in cell.ports:
            net = port.net
            if net is not None and net.driver.cell is not None and str(net.driver.cell.name) == name:
                for user in net.users:
                    loads.append(str(user.cell.name))
        if loads and all(load in boxed for load in loads):
            boxed.add(name)
            grown = True

ctx.createRectangularRegion("position_capture", *POSITION_BOX)
for name in sorted(boxed):
    ctx.constrainCellToRegion(name, "position_capture")
