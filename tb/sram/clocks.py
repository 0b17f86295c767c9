# nextpnr pre-pack script for the SRAM domain alone: every clock at 4/3 of its rate
targets = {"sram_clock": 200, "processing_clock": 133.3, "control_clock": 73.3,
           "capture_clock[0]": 160, "capture_clock[1]": 160}
for name, mhz in targets.items():
    if name not in ctx.nets:
        raise RuntimeError("clock net not found: " + name)
    ctx.addClock(name, mhz)
