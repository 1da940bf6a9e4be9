# nextpnr pre-pack script of the whole design
# Each beamlet gets a vertical strip of the die, beamlet 0 on the left, and its block RAMs and multipliers are
# fixed in that strip from the line FIFO at the top down to its swath buffer segment at the bottom, so that a
# line and a row stay in one strip and neighbours share the seam between their strips. The position
# interpolator's block RAMs and multipliers are fixed together at the centre of the die, and the other units' are
# left to the placer.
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

# The interpolator takes the sites nearest the centre in the rows of the weight tables and of the along passes.
# Left to the placer its block RAMs and multipliers spread over some forty columns, and router2 diverged on the
# routing between them, most of it the interpolator's own enables.
CENTRE = 62
interpolator_rows = {"DP16KD": 46, "MULT18X18D": 34}
interpolator_counts = {"DP16KD": 7, "MULT18X18D": 8}
for kind, y in interpolator_rows.items():
    names = []
    for name, cell in ctx.cells:
        if cell.type == kind and name.startswith("core.pos_interp_0."):
            names.append(name)
    names.sort()
    if len(names) != interpolator_counts[kind]:
        raise RuntimeError(f"floorplan.py: {len(names)} interpolator cells of {kind}, "
                           f"expected {interpolator_counts[kind]}")
    nearest = sorted(sites[(kind, y)], key=lambda entry: (abs(entry[0] - CENTRE), entry[0], entry[1]))[:len(names)]
    for name, (x, z, bel) in zip(names, sorted(nearest)):
        ctx.cells[name].setAttr("BEL", str(bel))
    sites[(kind, y)] = [entry for entry in sites[(kind, y)] if entry not in nearest]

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

# every strip takes an even share of its row's sites, in beamlet order; in the rows that the interpolator shares a
# strip's cells take neighbouring sites, because the spread by thirds of a share would put two on one site
shared_rows = set(interpolator_rows.items())
for key, row in demands.items():
    row.sort()
    free = sites[key]
    taken = set()
    for index, (beamlet, place, name) in enumerate(row):
        share = len(free) / STRIPS
        if key in shared_rows:
            slot = int(beamlet * share) + place
        else:
            slot = int(beamlet * share + place * share / 3)
        slot = min(slot, len(free) - 1)
        if slot in taken:
            raise RuntimeError(f"floorplan.py: two cells on one site of the {key[0]} row at Y{key[1]}")
        taken.add(slot)
        x, z, bel = free[slot]
        ctx.cells[name].setAttr("BEL", str(bel))
