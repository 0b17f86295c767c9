Beamformer interfaces
=====================

.. Draft of the formats that the units are built to. Pins, the register map in
   full and the SRAM timing budget are added as they are fixed.

Receiver lanes
--------------

Each channel arrives on one LVDS pair at 480 Mb/s as 8b/10b symbols, 48 Msymbol/s.
Symbols are sent least significant bit first, as usual for 8b/10b. Between windows
the transmitter sends, in this order:

=======================  =====================  =========================================
Field                    Symbols                Content
=======================  =====================  =========================================
Training                 at least 64            D21.5 (alternating bits), for deskew
Idle                     at least 8             K28.5 commas, for symbol alignment
Start of header          1                      K27.7
Header                   12                     data bytes below
Start of data            1                      K28.2
Samples                  3 per sample           W samples
End of frame             1                      K29.7
Idle                     any                    K28.5 until the next training
=======================  =====================  =========================================

Header bytes, most significant byte first:

=====  =============  ====================================================
Byte   Field          Meaning
=====  =============  ====================================================
0-3    pulse count    32-bit counter of the transmitter
4-5    window         W, 1 to 6,600 samples
6      log2 N         11, 12 or 13
7      replica        replica number, index table entry
8      weight set     weight set number
9      reserved       0
10-11  CRC            CRC-16/CCITT-FALSE (0x1021, initial 0xFFFF) of bytes 0-9
=====  =============  ====================================================

A sample is three bytes: ``I[11:4]``, ``{I[3:0], Q[11:8]}``, ``Q[7:0]``, two's
complement.

Output line
-----------

The beam leaves on two pairs at 400 Mb/s each, 8b/10b. Pair 0 carries the even
bytes of the line and pair 1 the odd bytes, symbol for symbol in step. Control
symbols are sent on both pairs together.

==================  ===============================================================
Field               Content
==================  ===============================================================
Start of line       K27.7 on both pairs
Header              16 bytes
Samples             W samples of 4 bytes: ``I[15:8]``, ``Q[15:8]``, ``I[7:0]``, ``Q[7:0]``
Trailer             8 bytes
CRC                 CRC-32 (IEEE 802.3, reflected, initial and final 0xFFFFFFFF),
                    sent most significant byte first, of
                    the header, samples and trailer bytes in line order
End of line         K29.7 on both pairs
Idle                K28.5 on both pairs
==================  ===============================================================

Header bytes: 0-3 pulse count, 4-5 W, 6 log2 N, 7 replica, 8 weight set,
9 channel live mask, 10-11 the departure flags (wrap, left lost, right lost, lane
disagree, not staged, header invalid) of the descriptor, 12-15 reserved (0).
Trailer bytes: 0 largest block exponent over all eight channels, where a channel
that is not live counts as one of zero samples, 1 reserved, 2-3 every flag of the
line (departure flags and those found later), 4-7 reserved (0).

Both flag fields are 16-bit words, byte 10 (or trailer byte 2) holding bits 15-8.
Unlisted bits are 0. A sample symbol with a code error also stands as a zero byte in
its sample.

===  ==================  =====================================================================
Bit  Flag                Set when
===  ==================  =====================================================================
0    wrap                ``W + L - 1 > N``
1    left lost           no lane of A-D is in the agreeing set, or (trailer only) a reset
                         or clock loss of the left side cut the frames of live channels
2    right lost          no lane of E-H is in the agreeing set, or (trailer only) a reset
                         or clock loss of the right side cut the frames of live channels
3    lane disagree       a counted lane delivered a header but is not in the agreeing set
4    not staged          the replica or weights were not staged in time, or staging was cut
5    SRAM double         a word of the interval or of its library entries had a double error
6    parity              a transient buffer word failed its parity check, or a sample symbol
                         had a code or a disparity error
7    count               a lane read the wrong number of samples, a FIFO was not empty at
                         pass end, the line was cut by a reset, or a sample came late
8    line double         a line buffer or output FIFO word had a double error, or a
                         staging FIFO word of the beam reader was upset
9    store double        a replica store, weight store or twiddle word had a double error
10   saturated           the normalized sample (24 bits), the beam sum (25 bits) or an output
                         sample (16 bits) saturated
11   header invalid      W is 0 or above 6,600, ``W > N``, or log2 N is not 11, 12 or 13, or
                         the header names an absent replica or weight set (see "Library
                         image"), a replica of another log2 N, or a weight set of more than
                         512 breakpoints a channel
===  ==================  =====================================================================

A line with the header-invalid flag carries W zero samples and a largest exponent of
0. Its header holds the fields as received, except that W = 8,191 stands for a
longer window.

SRAM map
--------

Words are 72 bits, 64 data and 8 check bits, 1M words. Eight consecutive samples of
one channel (``s0`` to ``s7``, 24 bits each as ``{I, Q}``) form the 192-bit group
``{s7, ..., s0}``, which is written as three words, word ``j`` holding bits
``64j + 63`` to ``64j``.

=================  ============================================================
Words              Content
=================  ============================================================
0x00000-0x07FFF    interval half 0, channel ``c`` at ``0x1000 c``, group ``g`` at ``3g``
0x08000-0x0FFFF    interval half 1, same layout
0x10000-0x100FF    replica index, one entry a replica
0x10100-0x101FF    weight set index, one entry a set
0x10200-0x103FF    mode tables, read only by the scrubber
0x10400-0xFFFFF    library data: replica spectra and weight trajectories
=================  ============================================================

The index entries have these fields, and their other bits are 0:

=============  ========  ====================================================
Entry          Bits      Field
=============  ========  ====================================================
replica        29-10     word address of the spectrum
replica        43-30     length ``L``
replica        51-44     normalization exponent, two's complement
replica        55-52     log2 N
weight set     19-0      word address of the trajectory
weight set     31-20     breakpoints a channel
weight set     35-32     breakpoint spacing ``P``
=============  ========  ====================================================

A replica spectrum of ``N`` bins takes ``N/2`` words, bin ``2k`` in bits 31-0 and
bin ``2k+1`` in bits 63-32 of word ``k``, each bin as ``{I[15:0], Q[15:0]}`` with I
in the upper half. A weight trajectory holds, for each channel in turn, its
breakpoints one a word, ``{I[17:0], Q[17:0]}`` in bits 35-0.

Error correcting codes
----------------------

Every store that outlives a pulse carries a Hsiao single-error-correcting,
double-error-detecting code. The codes differ only in size and are all built by the
rule below, which is the rule of record. ``tools/gen_secded.py`` applies it to write
``rtl/pkg/secded_pkg.sv``, and the model in ``model/dbf_model/secded.py`` applies it
for the checks.

For ``k`` data bits and ``r`` check bits, take the ``r``-bit vectors of odd weight 3
or more, ordered by weight and then by ascending integer value. Data bit ``j`` gets
the ``j``-th of them as its column. Check bit ``i`` is the XOR of the data bits whose
column has bit ``i`` set. A codeword is ``{check, data}`` with the data in the low
bits, so an SRAM word has its data on ``DQ[63:0]`` and its check bits on
``DQ[71:64]``. On a read the syndrome is the recomputed check XOR the stored check.

==========================  ==========================  =====================================
Syndrome                    Meaning                     Action
==========================  ==========================  =====================================
zero                        no error                    none
equal to column ``j``       data bit ``j`` upset        invert data bit ``j``, count corrected
exactly one bit set         one check bit upset         data good, count corrected
any other value             two or more bits upset      data passed as read, report uncorrectable
==========================  ==========================  =====================================

The scrubber writes the word back in both corrected cases.

==========  ====  =====  ========================================================
Code        k     r      Words
==========  ====  =====  ========================================================
(72,64)     64    8      SRAM, every region
(39,32)     32    7      replica store, one bin ``{I[15:0], Q[15:0]}``
(43,36)     36    7      36-bit on-chip words (weight store, twiddle tables)
(57,50)     50    7      line buffers, two components of ``BEAM_WIDTH`` = 25 bits
(44,36)     36    8      beam line words in the output FIFO, the (43,36) word with
                         an even parity bit over all 43 bits as bit 43
==========  ====  =====  ========================================================

The line buffer code follows ``BEAM_WIDTH`` in ``rtl/pkg/dbf_pkg.sv``, and the
package is regenerated when that changes. Seven check bits cover up to 57 data bits.

For example, the first (72,64) columns are 0x07, 0x0B, 0x0D and 0x0E, so the data
word 0x0000000000000001 has check byte 0x07. The all-ones data word has check byte
0xD8.

Transient buffers keep one even parity bit per mantissa instead. The bit is the XOR
of the mantissa's bits, so the mantissa and its parity together hold an even number
of ones. A word that fails its parity check sets ``FLAG_PARITY`` on its line. So
does a prefetch sample that falls outside a pass of exactly W samples from a first
to a last sample. A capture frame whose last sample is not sample W - 1, a capture
word whose address fields fail their parity on the way to the SRAM, a pass whose
bins skip, a line whose reader addresses disagree with its own count, and a pass in
which a counter or token shared by the two compression lanes disagreed with its
check copy set ``FLAG_COUNT``.

SPI register port
-----------------

The host reaches the registers through an SPI slave in mode 0 (SCLK idle low, data
sampled on the rising edge). The port is oversampled in the 55 MHz control domain,
so SCLK must stay at or below 4 MHz and CS# must stay high for at least 250 ns
between frames. Every frame is 56 bits, most significant bit first:

==========  ======  ================================================================
Bits        Width   Content
==========  ======  ================================================================
55-48       8       command, 0x02 write or 0x03 read
47-32       16      register address
31-0        32      write data from the host, or read data from the device on MISO
==========  ======  ================================================================

Read data are taken from the register when the last address bit has been sampled,
and the device drives MISO on the falling edges that follow. MISO is low during the
command and address bits. A frame cut short by CS# has no effect. Bits after the
56th are ignored, as are unknown commands. Unlisted addresses read as zero and
ignore writes, and so do the read-only registers.

=======  ==================  ======  ===================================================
Address  Register            Access  Content
=======  ==================  ======  ===================================================
0x0000   IDENTIFICATION      R       0x44424631 (ASCII "DBF1")
0x0001   VERSION             R       major in bits 31-16, minor in bits 15-0, now 0x00010000
0x0002   CONTROL             R/W     bit 0 soft reset (write 1, reads 0), bit 8 golden
                                     image running (read-only)
0x0003   STATUS              R       bit 0 left side clock lost, bit 1 right side clock
                                     lost, bits 17-16 + 2c training state of lane c
0x0010   SRAM_CORRECTED      R/C     SRAM words corrected
0x0011   SRAM_UNCORRECTABLE  R/C     SRAM words with an uncorrectable error
0x0012   RAM_CORRECTED       R/C     on-chip RAM words corrected
0x0013   RAM_UNCORRECTABLE   R/C     on-chip RAM words with an uncorrectable error
0x0014   VOTER_REPAIRS       R/C     upsets in the triplicated control outvoted and repaired
0x0015   FLAGGED_LINES       R/C     output lines sent with any flag set
0x0020   LIBRARY_ADDRESS     R/W     SRAM word address, bits 19-0
0x0021   LIBRARY_DATA_LOW    R/W     bits 31-0 of the word to write
0x0022   LIBRARY_DATA_HIGH   R/W     bits 63-32 of the word to write, write strobe
0x0023   LIBRARY_READ        W       any write reads the word at LIBRARY_ADDRESS
0x0024   LIBRARY_READ_LOW    R       bits 31-0 of the word read back
0x0025   LIBRARY_READ_HIGH   R       bits 63-32 of the word read back
0x0026   LIBRARY_STATUS      R/W     bit 1 corrected, bit 2 uncorrectable, bits 15-8
                                     syndrome of the last read-back, bit 3 dropped,
                                     bit 4 refused, bit 5 read lost
0x0030   SCRUB_ADDRESS       R       SRAM word that the scrubber reads next, bits 19-0
0x0031   SCRUB_PASSES        R       passes completed over the scrubbed regions
=======  ==================  ======  ===================================================

Lanes A to H are lanes 0 to 7, and channel c of the output header's live mask is the
same lane. The training state of a lane is 0 when its side has no clock or is in
reset, 1 while it deskews on the training pattern, 2 as soon as its delay has locked
on the training pattern, before any comma is seen, and 3 once it has accepted a
header. The soft reset resets the capture,
SRAM, processing and output domains and leaves the control domain, the SPI port and
the counters alone.

The counters (R/C) saturate at 0xFFFFFFFF, and any write clears one. When an event
and the clear meet in one cycle, the clear goes first and the event is counted, so
the counter reads 1. The counters and the read-back word (LIBRARY_READ_LOW and
LIBRARY_READ_HIGH) are held once, not in the triplicated control, so an upset in one
of them changes the value read until the next event, clear or read-back. The writable
registers, every LIBRARY_STATUS bit, SCRUB_ADDRESS and SCRUB_PASSES are triplicated.

SRAM_CORRECTED and SRAM_UNCORRECTABLE count every SRAM read that finds a single or a
double error, whichever requester made it (lane reader, stager, host or scrubber),
so a word that is read twice counts twice.

RAM_CORRECTED counts single errors and RAM_UNCORRECTABLE double errors of every
on-chip SECDED memory. Each memory reports at the point in the table, and an error
that is reported again there counts again:

==============  =================================================================
Memory          One event
==============  =================================================================
replica store   a lane read of a bin that holds the error
weight store    the first read of a breakpoint that holds the error, in each run
                of reads of that breakpoint
twiddle tables  a scrubber write-back of a single, or a double that the scrubber
                finds at an address other than the last double it counted
line buffers    a read of a word that holds the error, by the accumulation or by
                the reader
output FIFO     a word that the framer takes, whether the word belongs to a line or
                is dropped between lines
==============  =================================================================

The interpolator reads a breakpoint for up to 2^(P+1) consecutive bins, and a pass
reads every breakpoint of its two channels in one run, so a weight word with an
error counts once for each interval that reads it. A replica bin is read by all four
passes, so a single error counts once for each pass that reads it before the
scrubber writes it back. The scrubbers of the replica store and the weight store
count nothing, so an error that a scrubber repairs before any read, or a double in a
word that no pass reads, is not counted. The replica store, weight store, twiddle
tables and line buffers share the processing domain's two event lines, and two
events of one class in the same processing cycle count once. The same holds for the
four weight banks that one read takes.

FLAGGED_LINES counts a line when its trailer flags (trailer bytes 2-3) leave
nonzero, so the framer's own count and line double flags count as well. A line cut
by a reset before its trailer, or one that never leaves, is not counted.

A line can be missing from the output link. The lines in flight at a reset of the
processing domain do not leave, and a reset of the output domain cuts the line in
progress and drops the rest of it. A line whose header word had a double error also
does not leave when the framer was out of step, that is after a reset of the output
domain or after a line whose trailer words were not both clean and on time
(specification, "Output framer between lines"). RAM_UNCORRECTABLE counts that double.

VOTER_REPAIRS counts one for every upset that leaves one control copy different from
the other two, whether in a state flip-flop or in the copy's reset synchronizer. Two
upsets in one copy in the same control cycle can cancel and count nothing, and two
upsets in consecutive cycles count once. An upset in one of a copy's synchronizers of
the inputs from other clock domains is outvoted but not counted.

Writing LIBRARY_DATA_HIGH writes ``{LIBRARY_DATA_HIGH, LIBRARY_DATA_LOW}`` to the
SRAM word at LIBRARY_ADDRESS, with its check bits, and then increments
LIBRARY_ADDRESS. A run of consecutive words therefore needs one address write and
two data writes a word. A write to LIBRARY_READ reads the word at LIBRARY_ADDRESS
through the SECDED decoder, leaves the address alone, and fills the read-back
registers and the status bits. The corrected data are returned, and the word in SRAM
is not rewritten by the read. A word with an uncorrectable error is returned as
stored, with bit 2 set and its syndrome in bits 15-8. The registers hold the result
less than 1 us after the strobe, so a read of them in the next frame returns it. The
library window covers 0x10000 to 0xFFFFF. A write or read below it is refused by the
SRAM side, so it changes no word, leaves the read-back registers as they were and
sets bit 4. A strobe that arrives while the SRAM domain is in reset is dropped and
sets bit 3. A read whose strobe was taken but whose word has not come back when the
SRAM domain is reset is lost, which leaves the read-back registers as they were and
sets bit 5. Bits 3, 4 and 5 stay set until LIBRARY_STATUS is written, so a strobe
followed by a status read with all three clear has returned its word. When a library
write and a scrubber write-back meet on one word, the library data are what the word
holds afterwards. The library window does not guard a replica or weight set that a header
in flight names. The host must rewrite only entries that no interval uses until the
rewrite is complete.

SCRUB_ADDRESS and SCRUB_PASSES follow the SRAM scrubber, which reads the words from
0x10000 to 0xFFFFF in address order in the SRAM cycles that no other request takes,
and writes back each word that it corrects. SCRUB_ADDRESS steps on as the scrubber
issues the read of a word, so it names the word after the one being checked, and it
returns to 0x10000 as the read of 0xFFFFF issues. SCRUB_PASSES counts one at that
same read, so a pass counts once its last word has been read. On a bus with no other
traffic and no word to correct, the scrubber reads one word every 10 SRAM cycles
(the ``scrub_progress`` case of the arbiter testbench), so a pass takes 65.5 ms.
SCRUB_PASSES uses all 32 bits and wraps from 0xFFFFFFFF to 0, which takes at least
8.9 years. Both values cross to the control domain together as one transfer, which
is sent again as soon as the last one has been taken, so a read returns the
scrubber's state of less than 0.2 us before. For example, if the last scrub read on
the bus before a register read was that of 0x103BB, issued 1 us earlier in the first
pass, SCRUB_ADDRESS reads 0x103BC and SCRUB_PASSES reads 0.

A reset of the SRAM domain restarts the scrubber at 0x10000 with no pass counted.
While that domain is in reset nothing crosses, so both registers keep the last value
that arrived, and they read 0x10000 and 0 within 0.2 us after the reset ends. A
reset of the control domain clears both registers to 0, and they take the
scrubber's state within 0.2 us after the later of the two domains leaves reset. A
frame takes its read data when its 24th bit has been sampled, at least 5.75 us after
its first SCLK edge, so a read in the first frame after a control reset returns the
scrubber's state whenever the SRAM domain is running.

Library image
-------------

``tools/dbf-library`` turns a JSON description of the replicas and weight sets into
the library region of the SRAM and into the SPI frames that write it. For example::

    tools/dbf-library tests/cases/library/example.json --image lib.img --spi lib.spi

Every replica has a ``number`` (0 to 255), its transform length ``log2n`` (11, 12 or
13) and either a linear chirp or a sample file. A chirp is given by ``length`` (L
samples), ``bandwidth`` (swept band as a fraction of the sample rate, centred on
zero) and optionally ``amplitude`` (2047 by default), and its sample ``k`` is
``amplitude * exp(j pi bandwidth (k - L/2)^2 / L)`` with both parts rounded. A
sample file holds one ``I Q`` pair of integers a line. The tool computes the
conjugated 16-bit spectrum and the normalization exponent with the model
(``dbf_model.replica``) for the window given as ``window``, or for the longest
window free of wrap-around, ``min(6600, N - L + 1)``.

Every weight set has a ``number``, a breakpoint spacing ``spacing_log2`` (P) and
either ``breakpoints``, one list of ``[I, Q]`` pairs a channel with 16 fraction
bits, or ``steering``. A steering description gives ``start_deg`` and ``end_deg``,
the elevation angles at the first and last bin of ``window`` (6,600 by default),
the element spacing in wavelengths (``element_spacing``, 0.5 by default), a
``taper`` (``uniform`` or ``hamming``) and a ``gain`` (1.0 by default). The
weight of channel c at angle a is ``gain * taper(c) * exp(-j 2 pi d c sin a)``, with
the taper's largest value at 1.0, because the normalization exponent assumes unit
weights on every channel. A window of W bins needs ``((W - 1) >> P) + 2``
breakpoints a channel. The weight store holds at most 512 breakpoints a channel,
so a long window needs a wide spacing, and a header that names a larger set is
invalid (specification, "Modes and valid bins").

Data are packed from 0x10400 upwards, replicas first and then weight sets, each in
ascending number. All 512 index entries are written, those of absent numbers as
zero. A zero replica entry (length 0) or weight entry (0 breakpoints) means absent,
and a header that names one is invalid. The mode table region is not written.

Both outputs are text. The image has one ``AAAAA DDDDDDDDDDDDDDDD`` line a word, the
word address and its 64-bit data in hexadecimal. The SPI list has one
``CC RRRR DDDDDDDD`` line a frame (command, register and data). Both start with
comment lines beginning with ``#``. The SPI list writes every data word before the
index entries, so no entry names a replica that is only partly loaded.

Ports and pins
--------------

Every bank runs at 2.5 V. The receiver lanes, the forwarded clocks and the output
pairs are LVDS on the A/B pairs of the left and right banks, which have true LVDS
drivers and 100 ohm input termination (``DIFFRESISTOR=100`` on the inputs). The top
level declares each pair by its A pin only, with ``IO_TYPE=LVDS``, and nextpnr puts
the complement on the B pin of the same pair. The SRAM, the two reference clocks,
the reset and the SPI port are LVCMOS25.

===================  =====  =====  ========  ====  ===========================================
Port                 Dir    Width  Standard  Bank  Use
===================  =====  =====  ========  ====  ===========================================
``clk_ref``          in     1      LVCMOS25  2     board reference for PLL 0, 50 MHz (assumed)
``clk_ref_control``  in     1      LVCMOS25  7     board reference for PLL 1, 50 MHz (assumed)
``reset_n``          in     1      LVCMOS25  7     board reset, active low
``left_clk``         in     1      LVDS      6     forwarded 240 MHz clock of channels A-D
``left_lane``        in     4      LVDS      6     channels A-D, 480 Mb/s
``right_clk``        in     1      LVDS      3     forwarded 240 MHz clock of channels E-H
``right_lane``       in     4      LVDS      3     channels E-H, 480 Mb/s
``out_lane``         out    2      LVDS      3     beam output pairs, 400 Mb/s
``sram_dq``          inout  72     LVCMOS25  0, 1  SRAM data, ``DQ[71:64]`` check bits
``sram_a``           out    20     LVCMOS25  4, 8  SRAM address, ``A[13:0]`` on bank 4
``sram_clk``         out    1      LVCMOS25  8     SRAM clock
``sram_ce_n``        out    1      LVCMOS25  8     SRAM chip enable
``sram_we_n``        out    1      LVCMOS25  8     SRAM write enable
``sram_adv_ld_n``    out    1      LVCMOS25  8     SRAM advance/load
``spi_sck``          in     1      LVCMOS25  7     SPI register port clock
``spi_cs_n``         in     1      LVCMOS25  7     SPI chip select
``spi_mosi``         in     1      LVCMOS25  7     SPI data in
``spi_miso``         out    1      LVCMOS25  7     SPI data out
===================  =====  =====  ========  ====  ===========================================

The bank sizes in the Trellis database for CABGA554 are 32, 40, 32, 48, 14, 48, 32
and 13 pins for banks 0, 1, 2, 3, 4, 6, 7 and 8, 259 in all.

====  =====  ====  ===============================================================
Bank  Pins   Used  Content
====  =====  ====  ===============================================================
0     32     32    ``sram_dq[31:0]``
1     40     40    ``sram_dq[71:32]``
2     32     1     ``clk_ref``
3     48     14    ``right_clk``, ``right_lane``, ``out_lane`` (7 pairs)
4     14     14    ``sram_a[13:0]``
6     48     10    ``left_clk``, ``left_lane`` (5 pairs)
7     32     6     ``clk_ref_control``, ``reset_n``, SPI
8     13     10    ``sram_a[19:14]``, ``sram_clk``, ``sram_ce_n``, ``sram_we_n``,
                   ``sram_adv_ld_n``. The other 3 belong to the configuration flash
====  =====  ====  ===============================================================

Each forwarded clock enters on a PCLKT pin that reaches the edge clock of its own
bank on the dedicated path, ``left_clk`` on PCLKT6_1 (H3) and ``right_clk`` on
PCLKT3_1 (H24). An edge clock serves only its own bank, so every lane sits in the
bank of its clock.

The output pairs sit in bank 3 as well, on its second edge clock, and bank 2 holds
only ``clk_ref``. The right side has two CLKDIVF, and CLKDIV0 takes ECLK0 of bank 2 or bank 3
while CLKDIV1 takes ECLK1. nextpnr gives the first edge clock of each bank ECLK0, so
with the capture in bank 3 and the output in bank 2 both word clocks would need
CLKDIV0 and packing fails ("failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI").
In one bank the two edge clocks are ECLK0 and ECLK1, and each still has its own
ECLKSYNCB and CLKDIVF.

Each PLL has its own reference pin, because no pin of the package reaches the
reference inputs of two PLLs directly (the clock and reset plan lists the pins that
reach each one). ``clk_ref`` is on PCLKT2_0 (N21), which reaches the upper right PLL
directly, and ``clk_ref_control`` on PCLKT7_0 (N6), which reaches the upper left
PLL directly. The board drives both from one 50 MHz oscillator.

x1 master SPI configuration uses MCLK, which is a dedicated ball and not a PIO, and
the bank 8 pins CSSPIN (AA2), MOSI (AE2) and MISO (AD2). The SRAM gets the other ten.
During configuration these pins are inputs with weak pull-ups, so CE# and WE# are
high and the SRAM is deselected until the image starts. The flash must be a 2.5 V
part, because bank 8 also carries the SRAM, of at least 128 Mbit, because the flash
image holds the working image twice and the golden image, each uncompressed, with
the golden image and the second copy in the upper half (specification, "Golden
image").

``tools/pinplan.py`` reads the database and writes ``constraints/dbf.lpf`` and the
table below. ``tools/check_pins.py`` checks the LPF against the ports of
``dbf_top`` and the database: every port bit has one pin and an I/O type, every pin
is in its group's bank, no pin or LVDS complement is used twice, LVDS is only on A
pins of bonded pairs and outputs only on left or right banks, the forwarded clocks
are on PCLKT pins, each reference is on a pin with a dedicated route to the
reference input of the PLL that ``rtl/top/clock_reset.sv`` feeds from it, and no
port takes a flash pin. ``tb/control/pin_probe.sh`` places and routes the clock
structure of the top level on the committed pinout and fails if a reference or a
forwarded clock leaves its dedicated path.

.. include:: pins_table.rst

Clocks
------

PLL 0 takes ``clk_ref`` and PLL 1 takes ``clk_ref_control``, each on the dedicated
path from its pin. Their 50 MHz is our assumption about the board. The forwarded
clocks feed their edge clocks on the direct path from their PCLKT pins, and every
word clock comes from the CLKDIVF of its edge clock. The sites are those that the
packer chose for the whole design at 1323a09 (``runs/clock``). The packer numbers
the two edge clocks of bank 3 in the order in which it meets them, so the output
has ECLK0 there and the right capture side ECLK1.

=====================  =========  ======================================  ============================
Clock                  Frequency  Source                                  Site
=====================  =========  ======================================  ============================
left capture edge      240 MHz    ``left_clk``, ECLKSYNCB                 ``X0/Y47/ECLKSYNC0_BK6``
left capture word      120 MHz    CLKDIVF, divide by 2                    ``X0/Y46/CLKDIV0``
right capture edge     240 MHz    ``right_clk``, ECLKSYNCB                ``X126/Y47/ECLKSYNC1_BK3``
right capture word     120 MHz    CLKDIVF, divide by 2                    ``X126/Y46/CLKDIV1``
output edge            200 MHz    PLL 0 CLKOP, ECLKSYNCB                  ``X126/Y47/ECLKSYNC0_BK3``
output word            100 MHz    CLKDIVF, divide by 2                    ``X126/Y46/CLKDIV0``
processing             100 MHz    PLL 0 CLKOS                             primary network
SRAM                   150 MHz    PLL 0 CLKOS2                            primary network
control                55 MHz     PLL 1 CLKOP                             primary network
=====================  =========  ======================================  ============================

==============================  =====================  =====================
Setting                         PLL 0                  PLL 1
==============================  =====================  =====================
site                            ``X125/Y4/EHXPLL_UR``  ``X1/Y4/EHXPLL_UL``
corner                          upper right            upper left
reference pin                   ``clk_ref``, N21       ``clk_ref_control``, N6
CLKI_DIV, phase detector        1, 50 MHz              10, 5 MHz
CLKFB_DIV, feedback from        4, CLKOP               11, CLKOP
VCO                             600 MHz                550 MHz
CLKOP_DIV                       3 (200 MHz)            10 (55 MHz)
CLKOS_DIV                       6 (100 MHz)            unused
CLKOS2_DIV                      4 (150 MHz)            unused
==============================  =====================  =====================

The VCO is ``f_ref / CLKI_DIV x CLKFB_DIV x CLKOP_DIV`` with feedback from CLKOP,
which is 50 x 4 x 3 = 600 MHz and 5 x 11 x 10 = 550 MHz. Both are inside the ECP5
range of 400 to 800 MHz, and both phase detector inputs are above the 3.125 MHz
that the Trellis PLL calculator allows.

PLL 0 must be a right-corner PLL, because a right-side ECLKSYNCB takes only the
CLKOP or CLKOS of the upper or lower right PLL, a PCLKT2 or PCLKT3 pin, or fabric
routing. nextpnr-ecp5 names the four PLL sites ``X1/Y4/EHXPLL_UL``,
``X125/Y4/EHXPLL_UR``, ``X2/Y94/EHXPLL_LL`` and ``X124/Y94/EHXPLL_LR``. An EHXPLLL
is locked to a site only by the ``BEL`` attribute, for example
``(* BEL = "X125/Y4/EHXPLL_UR" *)``. nextpnr ignores a ``LOC`` attribute on a PLL
and an LPF ``LOCATE COMP`` of a PLL instance without a warning and places the PLL
by its own rule, which puts a PLL fed by N6 on the upper left corner first.

The capture and output edge clocks are placed by the nextpnr packer from the bank of
the I/O cells that use them. The ``BEL`` attribute on an ECLKSYNCB or CLKDIVF does
not change that choice, which is why the pinout keeps the output pairs in bank 3.

Timing budgets
--------------

Each budget takes the FPGA's own delays from the routed design and marks every other
figure as assumed. ``tools/interface_budget.py`` (``make interface-budget``) reads the
routed netlist and nextpnr's report of a run, prints the routed figures and works out
the margins below, so the budgets can be redone on every run. Its assumed figures sit
in one table at the top of the script. nextpnr-ecp5 gives no delay for the path
between an I/O logic register and its pad, so those delays are assumed as well. The
routed figures here are from seed 3 of the whole-design run of 93b94ba
(``make interface-budget``, ``runs/whole-design``), and every budget passes on all
four of its seeds.

============================================  ========  ====================================
Assumed figure                                Value     Stands for
============================================  ========  ====================================
SRAM clock to output, tCO max                 3.5 ns    a 166 MHz pipelined NoBL/ZBT
SRAM output hold, tDOH min                    1.5 ns    1M x 36 part with 2.5 V I/O
SRAM clock to low impedance, tCLZ min         1.5 ns
SRAM setup, tS, and hold, tH                  1.5, 0.5  address, control and data
board trace, each way                         1.0 ns    every SRAM signal and its clock
board skew between two SRAM signals           0.2 ns
I/O register to output buffer, t_out          0.5 ns    not modelled by nextpnr
input buffer to I/O register, t_in            0.5 ns    not modelled by nextpnr
I/O input register setup, hold                0.2, 0.2
lane data jitter against the forwarded clock  0.35 ns   receiver, peak to peak
IDDRX2F sampling window                       0.30 ns   setup plus hold
DELAYF tap and its tolerance                  25 ps,    of one tap
                                              20 %
drift of the eye after training               0.10 ns   temperature and supply
output pair skew, pins and board              0.20 ns
formatter alignment range of its two pairs    5.0 ns    two bits
SPI host output delay and MISO setup          10, 10    ns
reference clocks                              50 MHz,   one board oscillator on both
                                              100 ppm   reference pins
============================================  ========  ====================================

Receiver lanes
~~~~~~~~~~~~~~

Each lane passes a DELAYF and is sampled by an IDDRX2F on its side's 240 MHz edge
clock, so a bit lasts 2.083 ns. Training finds one edge of the eye and moves 42 taps,
half a bit, away from it. The static skew between a lane and its clock (receiver,
board and our own clock insertion) therefore drops out, as long as the 127 taps of
the delay (3.18 ns) span more than a bit, which leaves 1.09 ns. What remains on each
side of the sampling point is:

==========================================  =========
Item                                        ns
==========================================  =========
half a bit                                  1.042
half the data jitter                        -0.175
half the sampling window                    -0.150
tap tolerance over 42 taps                  -0.210
one tap step                                -0.025
drift after training                        -0.100
margin                                      0.382
==========================================  =========

In the routed design every lane's IDDRX2F sits in the bank of its clock and runs on
that clock's edge clock, and the delay controls arrive within 2.22 ns of the word
clock. The forwarded clock reaches its ECLKSYNCB on the direct path from its PCLKT
pin, and the budget fails if it comes over the primary clock network instead, as it
did up to 461990f, because the drift assumed here is that of the direct path. Seed 3
of 1323a09 passes (``runs/clock``). The drift itself has not been measured.

SRAM
~~~~

The SRAM runs at 150 MHz (T = 6.667 ns) on one address and control bus for both
parts. Every SRAM signal leaves or enters through a register in the I/O logic of its
pin, on the SRAM clock. Address and control have their output registers. Each data
pin has three, its output, tristate and input registers, which share the pin's one
clock and one set/reset, so all three run on the SRAM clock and take one reset.
The data pins' buffers are instantiated (``BB``), so that each tristate register
drives its pin's buffer directly, and each pin has a tristate register of its own.
``sram_clk`` leaves from an output DDR register with D0 = 0 and D1 = 1 on the same
clock, so its rising edge reaches the pins half a cycle after the signals it
samples and the same kind of output path carries both. A clock in phase with the
signals would leave a hold margin of -0.7 ns (tH plus the board skew) over matched
paths, which is why it is inverted.

The pin registers take the SRAM reset four SRAM cycles after it rises and leave it
as soon as it ends. By then the last write issued before the reset has had its data
phase, so the parts take every issued write whole, with its command and its data
driven. The arbiter issues nothing while the SRAM domain is in reset, and the FPGA
drives the data pins only in the data phase of a write. The parts still finish a
read that was in flight when the reset came, onto a bus that the FPGA does not
drive, and its word is dropped.
From configuration until the reset first ends, CE# and WE# are high and the data
pins are released.

Read data are caught by the input registers at the second SRAM clock edge after the
command left its register, at 2T in the frame of the table below. Earlier trees
caught them on a phase-shifted copy of the SRAM clock and took them onto the SRAM
clock at that same edge. That left the write data and drive enable in fabric
registers, because of the single clock of the I/O logic, and their routes to the
pads missed the write setup by 1.8 ns and the drive enable turn-on by 1.2 ns (seed 3
of bfc80f6).

``tools/interface_budget.py`` checks in the routed design that every address,
control and clock pin has its output register and that every data pin has all three
registers, on the clock of the address registers, and fails otherwise. On seed 3 of
bfc80f6, whose data registers are in the fabric, it reports all 72 data pins. nextpnr
gives no delay between an I/O logic register and its pad, so the budget assumes
0.5 ns each way, and every time counts from the SRAM clock edge at the internal
registers. The SRAM samples a signal launched on that edge at T/2 + t_out later.

==========================================  ==================================================  ========
Check                                       Arithmetic                                          Margin
==========================================  ==================================================  ========
address, control and write data setup       T/2 - tS - skew = 3.333 - 1.5 - 0.2                 1.63
address, control and write data hold        T/2 - tH - skew = 3.333 - 0.5 - 0.2                 2.63
drive enable on before the write edge       T/2 - tS - skew                                     1.63
drive enable off before the SRAM drives     T/2 + 2 x 1.0 + tCLZ                                6.83
read data setup at the input register       2T - 9.83 - skew - setup                            3.10
read data hold at the input register        14.50 - 2T - skew - hold                            0.77
==========================================  ==================================================  ========

The read data are valid at the input registers from T/2 + t_out + 1.0 + tCO +
1.0 + t_in = 9.83 ns to T/2 + t_out + 1.0 + T + tDOH + 1.0 + t_in = 14.50 ns after
the edge that launched the command, and the capture edge at 2T = 13.33 ns falls
inside that window. The read latency of the part (two cycles) adds whole periods
only. The hold side is the narrow one. It rests on the assumed traces of 1.0 ns each
way, so traces shorter by more than 0.38 ns each way, or a part with a tDOH below
0.73 ns, would leave none. The board must keep the SRAM traces at the assumed length.

Output pairs
~~~~~~~~~~~~

Each pair is an ODDRX2F on the 200 MHz edge clock of bank 3, which PLL 0 CLKOP feeds
through ECLKSYNCB, so a bit lasts 2.5 ns and both pairs leave from one edge clock.
The word-clock data reach the ODDRX2F within 2.16 ns of its 10 ns period. The
formatter recovers each pair on its own and aligns the two on K27.7, so the budget is
the pair skew (0.20 ns, assumed) against its alignment range (5.0 ns, assumed), which
leaves 4.8 ns. The jitter of PLL 0 against the formatter's tolerance is not budgeted,
because neither figure is known here.

SPI port
~~~~~~~~

The port samples SCLK, CS# and MOSI through two-flop synchronizers on the 55 MHz
control clock (18.18 ns). The routed delays from the pads to the first stages are
2.95 ns (SCLK), 2.44 ns (CS#) and 3.04 ns (MOSI), and MISO leaves its register 3.66 ns
before its pad. At 4 MHz a half period of SCLK is 125 ns.

===============================================  ==================================================  ========
Check                                            Arithmetic                                          Margin
===============================================  ==================================================  ========
MOSI setup before the rising SCLK edge           125 - host delay 10 - (3.04 - 2.95)                 114.9
MOSI hold after it                               125 - 18.18 (the edge that catches SCLK can lag)    106.8
MISO valid before the host's next rising edge    125 - (2.95 + 3 x 18.18 + 3.66) - 2 x 1.0 - 10      51.8
===============================================  ==================================================  ========

MISO follows a falling SCLK edge after at most three control cycles, one for the
first stage to catch the edge, one for the second stage and one for its own register.

Reference clock
~~~~~~~~~~~~~~~

``clk_ref`` enters on PCLKT2_0 (N21) and feeds the phase detector of PLL 0 at
50 MHz, and ``clk_ref_control`` enters on PCLKT7_0 (N6) and feeds that of PLL 1 at
5 MHz. Both are 50 MHz and 100 ppm by assumption, from one board oscillator. Each
pin reaches its PLL on the dedicated path alone, six wires from the pad to the PLL's
CLKI through its reference multiplexer, so the fabric adds no jitter. The budget
fails if a reference net has a general routing or global wire or feeds anything but
a PLL's reference input. It passes on seed 3 of 1323a09, the only seed of that
netlist that routed (``runs/clock``), and fails on seed 1 of 461990f, where the one
reference crossed the die to PLL 0 over 30 general routing wires. The jitter of
the oscillator and of the board's clock distribution against the PLLs' input jitter
tolerance is not budgeted, because neither figure is known here.

Concurrent requests
-------------------

**A host library write, the scrubber and staging on one SRAM word.** The SRAM
controller issues one command a cycle, each on the whole 72-bit word, so requests
on one word are always ordered. The rules named here are those of the SRAM port
protocol (the specification, "SRAM port protocol"). A host write counts as done when it is
issued (D2). The scrubber owns one word from the issue of its read until its
write-back, and a host write to that word issued in between cancels the write-back
(S3), so a library write is never undone by an older corrected copy. A staging read
returns the word with every host write issued before it applied (D1, H1), and a
host write issued after it is not seen. Which of the two is issued first is free,
so staging gets the old or the new word, never a mix of the two. The host must not
rewrite an entry that an interval in flight uses.

**A host read and a host write on one SRAM word.** Library reads and writes leave
the host FIFO in the order of their strobes (D3), so a read returns every library
write strobed before it and none strobed after it. A read issued between the
scrubber's read of a word and its write-back returns the same corrected data as a
read after it, and it does not cancel the write-back, because only a write does.

**A library strobe while the previous one is pending.** The register bank holds one
library request at a time. A write to LIBRARY_DATA_HIGH or LIBRARY_READ while a
request is still unacknowledged, or while a library write has not yet been issued to
the SRAM, is dropped and sets the dropped bit. An SPI frame lasts 14 us at 4 MHz and
a request is acknowledged and a write issued within a few SRAM cycles, so this
happens only while the SRAM domain is in reset or held off.

**A library read and an SRAM reset.** The SRAM domain counts as in reset from the
moment ``reset_n`` falls, PLL 0 loses its lock or a soft reset starts, until its
reset ends, whether or not the SRAM clock runs. A read strobe that arrives then is
dropped (bit 3). A read taken before and not yet answered when the reset starts is
lost (bit 5), because the reset empties the host FIFO and both crossings, and a word
that comes back after that is not loaded. A read whose word reached the control
domain first is complete. The crossing is ready again two control cycles after the
reset ends, and a strobe from then on is taken and answered normally.

**A library write and an SRAM reset.** A write strobe that arrives while the SRAM
domain is in reset is dropped (bit 3), and LIBRARY_ADDRESS does not step on. A
write taken before the reset either reaches the SRAM whole, if the arbiter issued it
first, or is dropped (bit 3) with LIBRARY_ADDRESS already stepped on past it. Bit 3
for such a write is set within a few control cycles after the reset ends, so a host
that reads LIBRARY_STATUS after its strobe and after the reset finds every write
either done or flagged. The word of a dropped write keeps its old data.

**An SPI write and a sequencer read of one register.** The sequencer samples every
register it uses in the control cycle that accepts an interval start, and keeps
that copy for the whole interval. An SPI write that completes before that cycle
takes effect in this interval, and one that completes in that cycle or later takes
effect from the next accepted interval.

**The scrubber and the lanes on a twiddle table.** The lanes own port 0 and have
priority on port 1. The scrubber reads through port 1 in a cycle that the lanes
leave idle and writes the corrected word back in a later idle cycle, and never while
port 0 reads that word for a sample in use (specification, "Twiddle tables"). A lane
read of a word with a pending write-back is corrected by the lane's own decoder, so
it returns the same data either way.

**A scrub write-back and a lane read of one library word in the replica or weight
store.** The store's scrubber writes back the word that it read with its single error
corrected, and a write-back never takes the RAM while a pass may read the word:

============================================  ================================  ============
Lane read of the word                         Data                              Flags
============================================  ================================  ============
before the write-back                         the stored word, corrected by     corrected
                                              the read                          (counted)
after the write-back                          the repaired word                 none
in the same cycle                             cannot happen, the write-back
                                              waits for the read window
a second upset in the word between the scrub  the stored word with two errors   store double
read and the write-back, read before it                                         (counted)
the same, read after the write-back           the word as the scrubber          none
                                              corrected it, both bits repaired
============================================  ================================  ============

The data are the same in every order, because the write-back differs from the stored
word only in the upset bit, and a double only flags its line. The read window of the
replica store lasts from any pass start to REPLICA_RELEASE (17,300) processing
cycles after it, and that of a weight word from its own pass's start to
WEIGHT_RELEASE (26,625) cycles after it (specification, "Scrub write-backs against
lane reads"). A staging write to the word before the write-back cancels the
write-back, and lanes never read a word while it is staged.

**A capture write and a lane read on one SRAM half.** This cannot happen, by the
half rule. The accepted interval ``k`` is written into half ``k mod 2`` (the
``half`` bit of its descriptor alternates from one accepted interval to the next)
and read by its own four passes, and the lanes only read the half that capture is
not writing (O1). After a control reset the first accepted interval takes the half
that no interval in the schedule still holds, so an interval in flight keeps its
half until it departs. Capture moves to a half only once every lane read of it has
returned (O2). By the schedule that wait is empty: the last pass starts
42,500 + 3 x 9,000 = 69,500 cycles after the interval start and has read its
channels by 78,500 cycles, while interval ``k + 2``, the next to write half
``k mod 2``, starts at least 2 x 49,500 = 99,000 cycles after interval ``k``. That
leaves 20,500 cycles (205 us).
