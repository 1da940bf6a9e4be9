# nextpnr pre-pack script for the out-of-context resampler run
# The static placer leaves one of two EBRs with identical connections on top of the other and never
# legalises it, so the four EBRs are fixed in one row, as the top-level floorplan places them per resampler.
sites = {
    "history.copy_a.0.0": "X31/Y22/EBR0",
    "history.copy_b.0.0": "X33/Y22/EBR1",
    "row_buffer.copy_a.0.0": "X49/Y22/EBR0",
    "row_buffer.copy_b.0.0": "X51/Y22/EBR1",
}

for name, bel in sites.items():
    if name not in ctx.cells:
        raise RuntimeError(f"resampler_floorplan.py: no cell {name}")
    ctx.cells[name].setAttr("BEL", bel)
