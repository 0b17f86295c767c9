# Golden image

`golden_top` is the configuration that the device loads when the working image in
the flash fails its CRC. It has exactly the ports of `dbf_top` and is placed on the
same `constraints/dbf.lpf`, so the board sees the same pin directions and I/O types
in both images. It does as little as possible: the SRAM stays deselected, both output
pairs send K28.5 at 400 Mb/s so that the formatter keeps symbol lock, and the SPI port
answers the host's status reads.

PLL 0 is set as in the working image (upper right corner, 600 MHz VCO, 200 MHz on
CLKOP) and drives the same `output_serializer` through ECLKSYNCB and CLKDIVF. One
`enc8b10b` sends K28.5 with alternating disparity to both pairs. The SPI port is the
working image's `spi_port`, but it runs on the 50 MHz reference itself, so status
reads still work when the PLL does not lock. With that clock MISO settles about
80 ns after SCLK falls, which leaves 45 ns before the host samples at 4 MHz.

## Registers

Writes are ignored, and every address not listed here reads as zero.

| Address | Register       | Value in the golden image |
|---------|----------------|---------------------------|
| 0x0000  | IDENTIFICATION | 0x44424631                |
| 0x0001  | VERSION        | 0x00010000                |
| 0x0002  | CONTROL        | 0x00000100, golden image running |
| 0x0003  | STATUS         | 0x00000000, every lane in training state 0 |

## Pins

| Port | Golden image |
|------|--------------|
| `sram_ce_n`, `sram_we_n` | high |
| `sram_adv_ld_n`, `sram_a` | low |
| `sram_clk` | 25 MHz, so that deselect cycles flush a read left in the SRAM pipeline |
| `sram_dq` | input pads, never driven |
| `left_*`, `right_*` | LVDS input pads with termination, ignored |
| `out_lane` | K28.5 at 400 Mb/s |

`sram_dq` is left unconnected in the RTL. An assignment of `'z` reaches nextpnr as X
and turns all 72 pads into outputs, which `tb/golden/check_pads.py` reports.

## Flash image

`flow/multiboot.sh WORKING.bit` builds the golden image and packs both with
`ecpmulti` into `build/golden/flash.bin` for a 128 Mbit SPI flash. `ecpmulti` writes
every image uncompressed behind 256 bytes of 0xFF, the working image with its block
RAM contents (2.41 MB) and the golden image without (1.93 MB), so each slot is 4 MiB.

| Flash offset | Content |
|--------------|---------|
| 0x000000 | working image, loaded at power-up |
| 0x800000 | golden image |
| 0xC00000 | second copy of the working image |
| 0xFFFF00 | jump command to 0x800000 |

When the working image fails its CRC, the ECP5 reads the jump command in the last
256 bytes of the flash and loads the golden image from 0x800000. The copy at 0xC00000
is there because `ecpmulti` 1.4 accepts `--golden` only together with an alternate
image, which must lie above the golden one. The golden image's boot address points
at it, so a refresh issued while the golden image runs loads that copy. The upper
half of the flash holds the golden image, the copy and the jump command and can be
write-protected as one block, while the lower half is rewritten in the field. A
64 Mbit part does not hold the three images with the golden one in its upper half:
the map of 2 MiB slots that this script used before the working image carried its
block RAM contents ran the copy past the end of the flash, and the check below failed
on it (no jump command in the last 256 bytes).

The fallback has not been tried on a board. The checks cover the image layout
(a bitstream preamble at each slot, the jump command reading 0x800000) and the
golden image itself in simulation and after place and route, but not the
configuration engine's behaviour on a CRC error.

## Checks

`tb/golden/run.sh` compares the ports with `dbf_top`, lints, simulates the image with
the ECP5 models in `sim/prim/` and checks the pads of the routed design against the
LPF. The testbench reads the four registers and an unlisted one, writes CONTROL and
sends an unknown command, and checks that both pairs carry only K28.5 with
alternating disparity at 400 Mb/s throughout and that the SRAM control pins never
move.
