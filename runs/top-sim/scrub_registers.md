# SCRUB_ADDRESS and SCRUB_PASSES

Up to 67830b3 both registers read zero whatever the SRAM scrubber did. A host that
read SCRUB_ADDRESS 20 us after the port first answered, while the scrubber was
reading library words upward from 0x103BB at one word in ten SRAM cycles, got
0x00000. The decoder in `control_pkg` was there, but `dbf_top` tied the control
unit's `scrub_address` and `scrub_passes` inputs to zero and the corner turn had no
outputs for them.

## Fix, 6e422dd

The arbiter keeps the scrubber's next read, which steps on as each scrub read
issues, and a 32-bit pass count that counts one with the read of 0xFFFFF and wraps
after 2^32 passes. The corner turn brings both out on the SRAM clock. The control
unit sends them whole through one `handshake` into the control clock, sent again as
soon as the last transfer has been taken, and every control copy loads each
transfer into two new fields at the top of `bank_state_t`, so the registers are
triplicated like LIBRARY_STATUS and the bit numbers of the drawn upsets keep their
fields. The interface document's register notes give the timing and the values after
each reset.

`golden_image` stays tied to 0. The working image is `dbf_top`, and the golden image
is built from `golden_top`, which answers CONTROL bit 8 itself. No other input of the
control unit is tied off.

## Runs

```
scrub_progress: 3 passes in 14 reads and 136 cycles, next read 103ff
PASS tb_sram_arbiter
        301201000000 register 0030 = 000fffff
        315701000000 register 0031 = ffffffff
        331205000000 register 0030 = 00010000
        345705000000 register 0031 = 00000000
PASS tmr injection, 3106 upsets
control_clock                                     81.9        73.3
```

| Check | 67830b3 (or as named) | 6e422dd |
| --- | --- | --- |
| Scrubber's progress at the control unit | tied to zero in `dbf_top` | next read and pass count through one handshake |
| `tb_sram_arbiter`, outputs against the scrub reads on the bus every cycle | no such outputs | pass, 10 cycles a read on an idle bus, 3 passes of the 5-word range |
| `tb_control_unit` spi, both registers across the crossing | SCRUB_PASSES read straight from a constant input | 0x01234 and 7, 0xFFFFF and 0xFFFFFFFF, then 0x10000 and 0, each read back |
| `tb/control/run.sh` | 10 pass, 8 planted fail | 10 pass, 8 planted fail |
| `tb/tmr/run.sh` injection | 2,955 upsets, 2,882 repairs (e936c25) | 3,106 upsets, 3,033 repairs for 3,033, every planted fault fails |
| Netlist check, unit and `make synth` | 939 FF a copy, 953 voted feedback bits (e936c25) | 991 FF a copy, 1,005 voted feedback bits |
| `make synth` | 60,639 LUT4 equivalents, 69,503 FF (e5034a2, same RTL as 67830b3) | 61,021 LUT4 equivalents, 69,769 FF |
| `tb/tmr/place.sh 1`, control clock against 73.3 MHz | 71.3 MHz (e936c25) | 81.9 MHz, hold met, every copy cell inside its region |
| `JOBS=2 bash tb/top/run.sh smoke` | not run | 10 passed, 0 failed, 493 s |
| `tb/sram/run.sh`, lint, `make crossing-check` | pass (89e5f28, CI) | pass |

Each new check was seen to fail once on a planted fault: the pass counted at the first
word of the range (`scrub_pass_early`) and the next read left unstepped
(`scrub_next_stays`), both now in `tb/sram/mutants.txt`, fail `tb_sram_arbiter`
from the first scrub read, and copies that do not load the pass count fail the spi
scenario (`register 0031 reads 00000000, expected 00000007`).

`bash tb/sram/run.sh --mutants` on 6e422dd caught 44 of its 45 planted faults, the
two new ones among them. The other, `store_stage_race`, no longer applies to
`replica_store.sv`, whose line has carried the read window since 9362f24, so the run
ends `FAIL tb/sram` on `no change made`. That table row is not part of this change
and was left as it is.

A scratch bench that steps the scrubber's address at random on the SRAM clock and
compares the voted bank state at every control edge found the value shown at most
117.5 ns behind the scrubber, and the first value 91 ns after both resets ended and
84 ns after a control reset alone. During an SRAM reset the last value stayed.

The crossing check was run on a scratch harness of the same 52-bit handshake between
a 150 MHz and a 55 MHz pin clock, loaded into three registers: 11 crossings and 64
loads, every one recognized and inside its bound, the handshake at 0.46 ns against
36.36 ns, and a bound cut to a hundredth failed on it as it must. The harness is not
kept.

## Not checked

The whole design has not been placed and routed with the new crossing, so the check
of a routed design has not seen it. A whole pass of the library window (65.5 ms of
scrubbing) has not been simulated at the top level. The other seeds of `tb/tmr/place.sh` were not run.
The upset campaign still draws its control upsets from the first 105 bits of
`bank_state_t` (`tools/upset_campaign.py`), so the drawn top-level upsets do not
cover the new fields, which `tb/tmr/run.sh` sweeps.

## Acceptance case in the top-level bench

SCRUB_ADDRESS (0x0030) and SCRUB_PASSES (0x0031) read zero on 67830b3, because
`dbf_top` ties the control unit's `scrub_address` and `scrub_passes` inputs to zero
and the corner turn has no outputs for the scrubber's address or its passes. The
`scrub_registers` case of the top-level bench reads both registers against the
scrubber's reads at the SRAM part, and sets the scrubber's address to 0xFFE00 twice
so that it wraps within the run (`tb/top/README.rst`, "Scrubber registers").

### Runs on 57e96c9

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

### Not checked

The interface document gives no latency for either register, so the bound of 1 us
before the frame's last address bit and 200 ns after it is the bench's own. Bits
31-20 of SCRUB_ADDRESS and the width and reset value of SCRUB_PASSES are not
given either and are not checked. The walk from 0x10000 to 0xFFE00 is not simulated,
and the registers are not read while staging runs or across an SRAM or control reset.

## Merged with the other mends, 3eefdbb

The four mends of this state (SRAM writes across a reset, the lane readers' carry,
header faults, the scrubber's registers) were merged with their acceptance tests at
3eefdbb, and every listed miss of those tests was taken out. `.ci/run` in a clean
clone of 3eefdbb: 19 checks passed, 0 failed, in 15 min 7 s, the top-level short run
244 passed, 0 failed, every case below half its limit (missed_header 715 s, the
carry cases 629 to 695 s, the header cases 495 to 580 s, scrub_registers 479 s). On
the same tree `JOBS=6 bash tb/top/run.sh long` gave 114 passed, 0 failed and
`JOBS=3 bash tb/top/run.sh full` 48 passed, 0 failed, with the bus load, departure
spread and prefetch low-water marks of cf18a29. Out of context on 099d779 (the same
RTL) the SRAM domain reaches 156.2 / 140.8 / 140.2 / 140.6 MHz against 200
(`runs/unit-ooc/sram.md`) and the control unit's control clock 77.0 to 80.5 MHz
against 73.3, its processing clock 130.1 MHz against 133.3 on seed 2
(`runs/unit-ooc/control-single-copies.md`).
