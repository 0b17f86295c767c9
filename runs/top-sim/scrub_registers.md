# Scrubber registers

SCRUB_ADDRESS (0x0030) and SCRUB_PASSES (0x0031) read zero on 67830b3, because
`dbf_top` ties the control unit's `scrub_address` and `scrub_passes` inputs to zero
and the corner turn has no outputs for the scrubber's address or its passes. The
`scrub_registers` case of the top-level bench reads both registers against the
scrubber's reads at the SRAM part, and sets the scrubber's address to 0xFFE00 twice
so that it wraps within the run (`tb/top/README.rst`, "Scrubber registers").

## Runs on 57e96c9

`JOBS=3 bash tb/top/run.sh short` ended `163 passed, 2 failed` and exit 0, the two
failures being the case's listed misses. Every other case of the short run passed.
The case simulated 1,701 us in 301 s (5.8 us/s). `JOBS=3 bash tb/top/run.sh
registers` gave `10 passed, 2 failed`, exit 0, in 351 s.

```
MISS spi_scrub_address: register 0030 read 00000000, the scrubber's word at the part was 10235 to 10248 from 39.100 to 40.300 us (at 48.650 us)
SRAM scrubber wraps from fffff to 10000 at 1609.081 us, pass 1
MISS spi_scrub_passes: register 0031 read 00000000, 0 more than its first read, and the part saw 1 to 1 wraps since (at 1623.638 us)
```

To see that the case passes a design that does what the interface document says, it
was also run on a copy of the design, not committed, in which the arbiter counts its
wraps from 0xFFFFF to 0x10000 and `dbf_top` takes the address and that count into
the control domain through two control-clock registers. That copy has no proper
crossing and is not the mend. It passed all 12 checks of the case.

| Read | Judged at | Scrubber at the part | 67830b3 | Copy |
|---|---|---|---|---|
| SCRUB_ADDRESS after power-up | 40.100 us | 10235 to 10248 | 00000000 | 00010246 |
| SCRUB_PASSES, the base | 54.650 us | 0 wraps | 00000000 | 00000000 |
| SCRUB_ADDRESS after the first deposit | 1580.993 us | ffe4a to ffe5d | 00000000 | 000ffe5a |
| SCRUB_PASSES before the first wrap | 1595.543 us | 0 wraps | 00000000 | 00000000 |
| SCRUB_PASSES after the first wrap | 1615.088 us | 1 wrap | 00000000 | 00000001 |
| SCRUB_ADDRESS after the first wrap | 1629.638 us | 10124 to 10137 | 00000000 | 00010134 |
| SCRUB_PASSES after the second wrap | 1678.288 us | 2 wraps | 00000000 | 00000002 |

The scrubber took 10.0 % of the bus cycles in the quiet part of the run, one word in
ten SRAM cycles, and reached the end of the library 34.1 us after each deposit.

## Not checked

The interface document gives no latency for either register, so the bound of 1 us
before the frame's last address bit and 200 ns after it is the bench's own. Bits
31-20 of SCRUB_ADDRESS and the width and reset value of SCRUB_PASSES are not
given either and are not checked. The walk from 0x10000 to 0xFFE00 is not simulated,
and the registers are not read while staging runs or across an SRAM or control reset.
