# Clock targets for routing a placed netlist, a nextpnr-ecp5 --pre-route script
#
# A netlist loaded with --no-pack keeps its placement but not the clock constraints
# that the packer derives from the LPF and the PLLs, so the router would time every
# clock against the default target. This puts back the derived targets, on the
# clock nets and on their global copies.
TARGETS = {
    "processing_clock": 100.0,
    "sram_clock": 150.0,
    "sram_capture_clock": 150.0,
    "control_clock": 55.0,
    "capture_clock[0]": 120.0,
    "capture_clock[1]": 120.0,
    "out_word_clock": 100.0,
    "out_edge_clock": 200.0,
    "left_clk$TRELLIS_IO_IN": 240.0,
    "right_clk$TRELLIS_IO_IN": 240.0,
    "capture[0].lanes.edge_clock": 240.0,
    "capture[1].lanes.edge_clock": 240.0,
    "serializer.edge_synced": 200.0,
}

# The net map's iterator is not iterable itself, so no comprehension can walk it.
names = set()
for item in ctx.nets:
    names.add(str(item.first))
applied = 0
for net, mhz in TARGETS.items():
    for name in (net, "$glbnet$" + net):
        if name in names:
            ctx.addClock(name, mhz)
            applied += 1
if not any("$glbnet$" + net in names for net in ("processing_clock", "sram_clock", "control_clock")):
    raise RuntimeError("clocks.py: the netlist has no global clock nets, so it is not placed")
print(f"clocks.py: {applied} clock targets set")
