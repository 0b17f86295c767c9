# nextpnr pre-pack script for the beam unit alone: every clock at 4/3 of its rate
targets = {"clock": 133.3, "sram_clock": 200, "output_clock": 133.3}
for name, mhz in targets.items():
    if name not in ctx.nets:
        raise RuntimeError("clock net not found: " + name)
    ctx.addClock(name, mhz)
