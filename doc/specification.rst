Beamformer specification
========================

The device takes eight receiver channels, stores each pulse interval in external
SRAM while the previous interval is read back, range-compresses every channel by
fast convolution, weights each compressed line with a complex weight that varies
with range, and sums the eight lines into one beam line. Only the beam leaves the
device. The method follows "Realization of a Pulse Compression Processor in
Frequency Domain Based on FPGA" (sections 2 and 3): receive-while-compress
buffering, a host-loaded replica library behind an index table, the block exponent
sum of the FFT and IFFT and a normalization exponent per waveform. We differ in the
FFT structure, the word widths and everything to do with upsets.

Data path
---------

============================================  ====================  ==========================
Step                                          Unit                  Clock
============================================  ====================  ==========================
Deskew, 8b/10b decode, deframe, header check  ``lane_capture``      side word clock, 120 MHz
Capture FIFO, pack 8 samples into 3 words     ``capture_packer``    SRAM, 150 MHz
Place each frame in its half, SECDED, write   corner turn           SRAM, 150 MHz
Read two channels a pass into prefetch FIFOs  corner turn           SRAM, 150 MHz
FFT, replica product, IFFT                    ``compression_lane``  processing, 100 MHz
Normalize, weight, accumulate the beam        ``beam_unit``         processing, 100 MHz
Round, frame, CRC-32, 8b/10b, serialize       output framer         output word, 100 MHz
============================================  ====================  ==========================

Pass ``p`` (0 to 3) sends channel ``p`` to lane 0 and channel ``p + 4`` to lane 1,
so the passes are A and E, B and F, C and G, D and H. The two lanes are one unit,
``compression_lane``, with one pass control and two data paths in lockstep. They
share one read port of the replica store, the twiddle tables and the addressing of
every delay memory. Each lane reads its own prefetch FIFO and gives its own line,
exponent and flags.

Interval schedule
-----------------

Everything inside an interval is timed from its start, which is the start-of-header
stamp that the majority rule accepts (see the control section). The schedule is the
same in every mode, so the formatter sees one constant latency.

====================  ========================  =========================================
Event                 Processing cycles          Derivation
====================  ========================  =========================================
Window end            up to 41,280              13 header symbols and 3 x 6,600 sample
                                                symbols after the start of header at
                                                48 Msymbol/s, 412.8 us
Pass ``p`` starts     42,500 + 9,000 p          window end, SRAM write latency and margin
Departure starts      95,000                    after the last pass's first bin is final
====================  ========================  =========================================

The passes are 9,000 cycles apart rather than 8,192, so each lane reads its channel
from SRAM at the rate of one pass per 9,000 cycles. At 6,600 samples that is
2 x 6,600 x 3/8 words in 90 us, 55 M words/s, while capture of the next interval
writes 48 M words/s. The peak is therefore 103 M words/s, 69 % of the 150 MHz bus,
and the readers are paced so that no 10 us exceeds 70 % (see "Read pacing" under
the SRAM port protocol).

Departure latency
~~~~~~~~~~~~~~~~~

The requirement that a beam line leave within two intervals of its pulse is read as
the start of departure. Its end cannot meet two intervals on any schedule, and we
record the arithmetic here. The window ends at about 413 us. The last pass starts
three passes later and its first bin is final one lane latency (18,369 cycles) after
that, so the earliest possible first bin of a complete beam is about
413 + 3 x 82 + 184 = 843 us. The link then needs 6,600 x 32 bits / 640 Mb/s = 330 us
for the samples. The last symbol therefore leaves after 1,173 us, later than the
1,000 us of two intervals at the highest PRF. We keep the start of departure constant
at 950 us, and every line ends by 950 + 331 = 1,281 us, before the next line starts at
1,445 us.

On the fixed schedule the last pass starts at 69,500 cycles and its first bin leaves
the lane at about 87,870, so the departure at 95,000 comes about 7,100 cycles (71 us)
after it. The reader then sends one bin every five cycles while the pass writes one a
cycle, so the reader stays behind the pass to the end of the line.

The serializer takes a symbol pair on two of every five output word cycles, and a
take leaves at least six bits in its gearbox, so two takes never come in consecutive
cycles. At each take the serializer loads the pair held in the encoders' registers
and the framer chooses the bytes of the following pair. The framer encodes them and
adds them to the CRC in the next cycle, which is never a take, so a pair chosen at
one take is loaded at the next. The output testbench stops if two takes ever come in
consecutive cycles.

Staging
~~~~~~~

The replica store and the weight store each hold the words of one interval, so the
next interval's replica and weights are copied from the SRAM library between the
last read of one interval and the first read of the next. ``interval_sequencer``
sends interval ``k + 1`` for staging ``REPLICA_RELEASE`` (17,300) cycles after the
last pass of interval ``k`` starts, once that pass has read its last replica bin.
The corner turn then reads the two index entries, starts the read-back of the
interval and writes the replica at once. The weight words wait in the SRAM while
``weight_hold`` is high. The sequencer holds it until ``WEIGHT_RELEASE`` cycles
after the same pass start, and the level reaches the stager through two flops and a
register of its own, so the weights land after the release and never before it.

The beam reads two breakpoints of each lane's channel for every bin below the
window, starting as the pass's first bin leaves the lanes one lane latency after
the pass starts. The release is therefore set past the last bin of the longest
transform:

``WEIGHT_RELEASE = LANE_LATENCY + N_MAX + WEIGHT_SLACK = 18,369 + 8,192 + 64 = 26,625``

``LANE_LATENCY`` is built from the stage latencies in ``lane_pkg`` the same way that
``compression_lane`` builds it, and the top-level testbench stops if the two differ.
``WEIGHT_SLACK`` covers the registers between the schedule's pass start and the
weight store's read port. In cycles after the start of interval ``k``:

=================================  ==============  ====================================================
Event                              Cycles          Derivation
=================================  ==============  ====================================================
Last pass of ``k`` starts          69,500          ``START_COMPRESS + 3 x PASS_SPACING``
Replica release, staging starts    86,800          + ``REPLICA_RELEASE``
Last weight read of ``k``          96,060 at most  + ``LANE_LATENCY`` + ``N_MAX`` - 1, plus the pipeline
Weight release                     96,125          + ``WEIGHT_RELEASE``
First weight read of ``k + 1``     110,369 or      ``MIN_START_SPACING`` + ``START_COMPRESS`` +
                                   later           ``LANE_LATENCY``
=================================  ==============  ====================================================

Behind the release the margin is ``WEIGHT_SLACK`` less a pipeline of about ten
cycles, which matters only for a window of 8,192 bins. A valid window has at most
6,600 bins, so its last read comes 1,592 cycles earlier still. Ahead of the release
the next interval leaves 110,369 - 96,125 = 14,244 cycles (142 us) at the shortest
start spacing, and more at any lower PRF. In that time the stager must write at most
8 x 512 = 4,096 weight words and return the descriptor. The weights share the bus
with capture of interval ``k + 2`` and the lane reads of interval ``k + 1``, which
take at most 103 M words/s on average and leave 47 M words/s, so the words take at
most 87 us and about 55 us remain. The replica timing is unchanged. In the
``weights`` case of the top-level testbench at 2 kHz, every weight write came at
least 16.6 us after the last weight read of the line before (W = 6,600) and at least
103.7 us before the first read of its own line, with a 4,096-word set written in
30.7 to 43.7 us.

The descriptor goes back once its last weight is written. A replica that is not
complete ``STAGE_DEADLINE`` SRAM cycles (22,200, 148 us) after staging starts sets
the not-staged flag, and its words still land. The weights have no deadline of their
own, because the sequencer applies the usual rule: a line whose descriptor has not
come back staged when its first bin leaves the lanes carries the not-staged flag,
and weights that are late by that much spoil only their own line.

The weight store takes each staged word through an input register, then registers
the encoded word, its bank address and its write enables before they fan out to the
banks, so a word that the stager offers is in its bank at the third SRAM clock edge
after it. That is 20 ns, far inside the margins above. Between staging writes, the
scrubber walks the four banks through the same port, one word in nine SRAM cycles:
the read through the registered address and the block RAM's output register takes
four, then come the selection, the syndrome, the check and the decision, and the
last cycle writes a corrected word back, waiting for a cycle that staging leaves
free. A staging write to the word after its scrub read cancels the write-back, and
the write-back waits while the word's pass may read it (see "Scrub write-backs
against lane reads" below). With staging idle and no word waiting, a sweep of the
4,096 words takes 36,864 SRAM cycles (246 us).

``weight_hold`` is low while the processing domain is in reset, so a stager that
holds weights when the sequencer restarts writes them at once, and the lines in
flight do not leave in any case. It reads as high while the SRAM domain is in reset.

Scrub write-backs against lane reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scrubbers of the replica store and the weight store write through port A on the
SRAM clock, while the lanes and the beam unit read through port B on the processing
clock. A write-back carries the word that the scrubber read, with its single error
corrected, so it differs from the stored word in the upset bit alone. A lane read of
that word before the write-back gets the stored word, which its own decoder corrects,
and a read after it gets the repaired word, so the line is the same in either order.
Only the corrected flag differs (interface document, "Concurrent requests").

A read that met the write on the same edge is another matter. A DP16KD read that
meets a write to its word on the other port returns undefined data, and the SRAM and
processing clocks both come from PLL 0 (VCO / 4 and VCO / 6), so one SRAM edge in
three falls on a processing edge. We therefore keep the write-backs out of the read
windows. ``interval_sequencer`` counts the processing cycles since the last start of
each of the four passes and drives two levels:

========================  ======================================  =====================================
Level                     High                                    Reads it covers
========================  ======================================  =====================================
``replica_reading``       less than REPLICA_RELEASE (17,300)      every replica read, 9,005 to 17,196
                          cycles since the start of any pass      cycles after a pass start at 8,192
                                                                  points
``weights_reading[p]``    less than WEIGHT_RELEASE (26,625)       the weight reads of pass ``p``, about
                          cycles since the start of pass ``p``    18,370 to 26,570 cycles after its
                                                                  start at 8,192 points
========================  ======================================  =====================================

Each store takes its levels through two-flop synchronizers onto the SRAM clock, and a
write-back of a corrected word waits in its write state while the level over its word
is high. For the weight store that is the level of the word's own pass (bits 9-8 of
its bank address), because each pass reads only the words of its two channels. Every
replica bin is read by every pass, so the replica store waits for the one level.
A level rises two cycles after its pass start and reaches the scrubber within three
SRAM cycles, more than 9,000 processing cycles before the first read that it covers, and
it falls after the last one. The release times are those that already order the
staging writes, so no new timing figure enters.

The price is the scrub rate. At 2 kHz the replica level is high from the first pass
start of an interval to 27,000 + 17,300 = 44,300 cycles later, so a replica
write-back waits up to 443 us, and a weight write-back up to 266 us. A waiting
scrubber checks no other word, but only a word with a single error makes it wait,
and compression never waits for it. A staging write to the word while the write-back
waits cancels it as before. If a second upset lands in the word between the scrub
read and the write-back, a read in between sees a double error, flags its line with
the store double flag and counts in RAM_UNCORRECTABLE, and the write-back then
writes the corrected word of the scrub read, which clears both bits.

``tb/sram/tb_replica_store.sv`` and ``tb/beam/tb_weight_store.sv`` run both clocks on
the PLL's 20 ns pattern. With the levels low they hold the scrubber in its write
state and let it go so that its write lands on a read clock edge, and read the word
two and one cycles before that edge, on it, and one and two cycles after it. Every
read returns the right data, the reads up to the edge with the corrected flag. The
model of the RAM returns the stored word on the shared edge, which the DP16KD does
not promise, and which the levels keep out of the design. They also read before and
after the write-back with a second upset in the word, and hold the write-back for
as long as the word's level is high. At the top level the ``read_windows`` check of
``tb/top/tb_top.sv`` (cases short_upsets, weights_short and scrub) finds every replica
and weight read that a line uses inside its level, with eight processing cycles to
spare on either side. In a copy of the design whose replica level ends 1,000 cycles
early, the check fails in weights_short with 903 reads outside, those of the last
pass of its 8,192-point interval, whose window no later pass start reopens.

Modes and valid bins
--------------------

The header selects the transform length ``N`` (2,048, 4,096 or 8,192 points), the
window ``W`` and the replica. The replica's length ``L`` comes from its index
entry. A circular convolution of ``N`` points gives the linear one for bins
``0`` to ``N - L`` only, so a header with ``W + L - 1 > N`` sets the wrap flag of its
line. The line still leaves, with bins ``0`` to ``W - 1``.

As an example, ``N = 8,192``, ``W = 6,000`` and ``L = 2,193`` give
``W + L - 1 = 8,192``, which is valid, while ``L = 2,194`` flags the line.

A header that the flag table of the interface document calls invalid is a header
fault. The interval is accepted for timing and its line leaves at the fixed
departure like every other line, with the header-invalid flag in its header and
trailer. The control unit finds the faults of the header itself (the window, ``W >
N`` and log2 N) and the stager those of the index entries that it names, which
reach the beam unit with the staged descriptor. The wrap flag is worked out for a
faulty header as for any other, from its W, ``N = 2^log2 N`` for whatever log2 N byte
it holds, and the named replica's L (0 when the entry is absent).

Whichever unit found the fault, the beam unit takes no bin of the line into its
line buffer and sends the zero line that the interface document gives under its flag
table. Its reader still reads the buffer on the usual timing and throws the words
away, and a line of W = 0 holds its trailer back until a first sample would have
been staged, so the framer gets the word after the header at the same cycle after
the departure as for a computed line. A W = 0 line would otherwise leave four
processing cycles early. For a fault that the control unit finds the sequencer also
runs the lanes at 8,192 points, so that they take exactly the W samples that the
corner turn reads back whatever log2 N says, and no sample is left in a prefetch
FIFO. Capture and read-back go on as for a valid header, so a short window, a
parity error or an SRAM double still flags the line. The count flag of such a line may
therefore be set or clear.

For example, W = 3,000 at N = 2,048 with a replica of L = 300 leaves as 3,000 zero
samples with flags 0x0801 in header and trailer. A log2 N of 16 with W = 100 and
L = 1,593 gives ``W + L - 1 = 1,692``, well below N = 65,536, so its line leaves with
flags 0x0800 and with 0x10 in header byte 6. A window of 6,601 samples leaves
as 6,601 zero samples with the count flag in its trailer, because capture stops
after 6,600 samples.

Accepting an interval start
---------------------------

Every lane stamps its start-of-header on the processing clock's timebase. A start
is accepted when both of these hold:

* at least 49,500 cycles (495 us) have passed since the last accepted start. The
  minimum spacing sits below the 500 us of the highest PRF by more than the
  tolerance of the two clocks (100 ppm each) and one cycle of stamp jitter, so
  every pulse at exactly 2 kHz is taken with either clock slow or fast;
* at least four trained lanes whose header CRC passes agree on the header contents,
  and they are a majority of the trained lanes whose CRC passes.

The start is the earliest stamp among the agreeing lanes. A lane that disagrees, or
whose CRC fails, is flagged in the line header. A lane counts only once it has
trained, so a side that returns after a clock loss is not counted until it has
retrained, and a side that stops in the middle of a header leaves four good lanes,
which is enough.

The offset between the two sides' stamps is tracked while both sides are live.
While one side is lost the other side's stamps are corrected by that offset, so the
loss does not move the start. The departure latency is measured from this
corrected start. A check that measured it from the earliest start of header that
arrived would see the departures move by the offset whenever the leading side is
lost. In the top-level testbench the left side runs fast and leads, so there only a
loss of the left side brings the offset into play (45 ns and 170 ns in the
``clock_loss_left`` case).

The offset is the one seen at the last start with both sides, so it holds only
while the two forwarded clocks keep their phase. Clocks of different frequency part
by their difference times the time since that start, and the start moves by as much
against the lost side's own timing. The testbench's sides are 50 ppm apart, 25 ns
an interval, and its loss of the left side over four intervals moved the departures
by up to 100 ns against the left side's timing (``tb/top/run.sh clock_loss``, commit
96678c3).

Upsets and error flags
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - State
     - Protection
     - Effect of an upset
   * - SRAM, every region
     - SECDED (72,64), scrubbed through the library region and the weight sets
     - single corrected, double flagged and counted
   * - Replica store, weight store, twiddle tables
     - SECDED, corrected at the read, scrubbed through the second port in idle cycles
     - single masked, double flags the lines that use it
   * - Sequencer, start acceptance, register bank with LIBRARY_STATUS, the synchronizers
       of their level inputs
     - three copies with majority voters and one reset synchronizer per copy
     - single masked and repaired
   * - Upset counters, library read-back word
     - none, held once
     - the value that the host reads changes until the next count, clear or read-back
   * - SPI port, clock supervisor, crossings on the control clock, ``control_reset``
       synchronizer
     - none, held once
     - can garble a register access, reset a side's capture or lose one interval
       (see "Flip-flops held once")
   * - Line buffers
     - SECDED, no scrub (rewritten within about 690 us)
     - single masked, double flags the line in its trailer
   * - Output FIFO
     - SECDED (44,36), the line word code with the FIFO's parity bit (see "Line words")
     - single masked and counted, double flags the line in its trailer (or loses the line,
       see below) and is counted
   * - Staging FIFO of the beam reader
     - the line word code without the parity bit
     - samples intact after a single, and any upset flags the line in its trailer
   * - Side packers' output queues, capture links
     - SECDED (72,64) on the data, carried to the SRAM, and an even parity bit over
       the other fields (see "Link word checks")
     - data single corrected at the read and counted, other fields drop the word and
       flag the line
   * - Capture, SRAM and prefetch FIFOs, delay memories, sub-block buffers
     - even parity per mantissa
     - line flagged
   * - Pointers, counters, state machines of the data domains
     - re-initialized between intervals and checked against their own counts
     - at most the line of the interval they serve, flagged (table below)
   * - Counters, modes and control tokens shared by the two lanes
     - a second copy, compared every cycle (see "Shared counters and tokens")
     - both lines of each pass inside the module, flagged
   * - Data path pipeline registers
     - none
     - can spoil samples of one line without a flag

Every data-domain FIFO starts empty again once per interval, at a moment when it
holds nothing in normal operation, so a pointer upset cannot outlive the interval it
hits. A capture FIFO restarts with each first sample, which it keeps (``async_fifo``
takes the word offered with ``write_clear``). The prefetch FIFOs, the readers' word
buffers and counts and the stager's word buffer restart when the stage request for
the next interval arrives, and that request restarts a reader that is still busy,
because on the fixed schedule a reader has finished 10,700 cycles earlier. A pass that
ends without its last sample (the lane starved) leaves the rest of its block to be
dropped as it arrives, so that the next pass starts on its own first sample. The
stage request also clears that debt and closes any open pass window on the lane
side, so no interval inherits it, whatever its W. The beam reader, its staging FIFO
and, when empty, the output FIFO restart at the departure.
The side packers' output queues start over whenever they are empty.

The checks that find a spoiled line are these. The writer compares the place of each
frame's last sample with the place that the descriptor's W gives. The lane side
of each prefetch FIFO checks that every pass runs from a first sample to a last one
exactly W samples later, and hands any sample that breaks this on as a parity error.
The lanes flag a pass that runs dry. The beam unit checks that the bins of every pass
count up from 0 without a gap, and counts the reader's line buffer addresses a second
time and compares the two at every read and at the end of the line.

The top-level testbench (``tb/top/run.sh pointers``) flips one bit of each kind
below in mid-pass, or for a link word in mid-window, in intervals of 1,500 samples
at 2,048 points and 2 kHz. The lines named are the only ones that may differ from
the model, each must carry the flag, and every other line, before and after, must be
bit-identical. A link word's data bit must also raise ``SRAM_CORRECTED`` by one. The
registers and bit places of the link words are given under "Link word checks". The
shared lane registers of "Shared counters and tokens" are flipped in the same way, one
of each kind in pass 2 of an interval, and each must flag its interval's line.

===========================================  ==========================  ===============
Upset                                        Lines spoiled               Flag
===========================================  ==========================  ===============
capture FIFO write pointer, in the window    that interval's line        count
prefetch FIFO read pointer, in a pass        that interval's line        parity, count
beam reader's line buffer address counter,   the line being sent         count
during departure
data bit of a link word, in a side packer's  none (the SRAM single is     none
queue and in the middle link slice           corrected and counted)
lane bit of a link word, the same places     that interval's line        count
count bit of a link word, the same places    that interval's line        count
===========================================  ==========================  ===============

The line flags are listed in the interface document. The header carries the
descriptor's departure flags as the interface document lists them, whether or not
a later flag is known when the header leaves (an SRAM double found in staging, for
example, goes in the trailer only). Every flag, including those found while the line
was being sent, goes in the trailer, which the formatter takes as final.

A double error in an output FIFO word can also hit the two bits that say whether
the word is a header, sample or trailer word. Inside a line the framer therefore
takes an uncorrectable word as the kind that its place in the line calls for: a
sample, then the trailer (or a late sample while samples are still owed). Trusting
the kind bits would let a sample read as a header end the line early with a count
flag, drop its real trailer with every flag in it, and put the double's flag on the
next line. The second trailer word is taken only after the flags have left, so the
flags are sent with the line double bit set when that word waits uncorrectable at
the head of the FIFO.

Output framer between lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between lines the framer collects the line's four header words. A line starts when
four are in hand and the next word is not a clean header word. That word stays at
the head as the line's first sample, or as its first trailer word when W is 0. A
clean header word is one that decodes without an uncorrectable error and carries
the header kind. Such a word is always shifted in, so a fifth one pushes the oldest
out. A clean sample or trailer word empties the header.

What an uncorrectable word does depends on whether the framer is in step. It is in
step right after a line whose two trailer words it took in their own slots, both
clean trailer words, with no sample still owed. The beam unit sends the next line's
four header words right after that line's last trailer word, so an uncorrectable
word in step is taken as the header word of its place (or, with four in hand, as
the first sample), and the line leaves with the line double flag. Out of step, that is after a reset of the output domain or
after a line that did not end as above, an uncorrectable word empties the header
and is dropped. A line therefore starts only on a header whose words are either
all clean or all the words right after a clean end of line, and stray words can
never complete a header, however many of them are uncorrectable.

For example, a reset of the output domain cuts a line, and its remaining samples
and both trailer words arrive afterwards, all of them uncorrectable. Out of step,
each of them empties the header, and the next line's four clean header words start
that line as if the strays had not been there. If the reset instead empties the
output FIFO after the beam unit has written a line's first header word, the
framer sees the other three header words and then the line's samples. It takes the
three clean words, the first sample empties them whether it is clean or not, and
the whole line is dropped as strays.

The price of the rule is one lost line. A line whose header holds a double error
while the framer is out of step never leaves, because its header cannot be told
from a run of strays. Besides the double, that takes a reset of the output domain,
a double in the previous line's trailer words, or a previous line whose trailer
words missed their slots (a late reader, or a sample count other than its W).
Every double that the framer takes, in a line or dropped between lines, counts in
RAM_UNCORRECTABLE, so the host sees a lost line's double too. FLAGGED_LINES counts
every line whose trailer flags leave nonzero, the framer's own count and line
double flags included. The output word side also counts every corrected word that
the framer takes in RAM_CORRECTED. The three counts cross from the output word clock
to the control domain in their own ``event_crossing``.

``tb/output/run.sh`` drives the framer and serializer with the word plans
``output_lines.json`` and ``output_strays.json`` of ``tests/cases/beam``, decodes
the serial bits, checks every line byte for byte and checks the framer's counts of
doubles and flagged lines against the plans. The stray word plan was run on the
framer of 8205cda before the rule above replaced its predecessor, which took an
uncorrectable word between lines as a header word while fewer than four were in hand.
On that framer each case was also run alone, with a clean line before and after it.
The present framer's column comes from the whole plan:

==================================================  ============================  ==============================
Case (``output_strays.json``)                       Framer of 8205cda             Present framer
==================================================  ============================  ==============================
five uncorrectable strays after a cut line          false line of 226,916 bytes   next line right
ten uncorrectable strays, every kind shown          false line of 8,152 bytes     next line right
reset after the first header word, first sample     false line of 199,660 bytes   line dropped, next line right
uncorrectable
reset after the second header word, two samples     false line of 24 bytes        line dropped, next line right
uncorrectable
reset after the third header word, first sample     line dropped                  line dropped, next line right
uncorrectable
damaged header word right after a reset             line leaves, flagged          line dropped, next line right
last trailer word uncorrectable, then a clean line  pass                          pass
line of zero samples (W = 0)                        never leaves                  leaves with its trailer
lines without beam flags, with a double, a stall    pass, apart from W = 0        pass
and W = 0
whole plan, 22 lines                                fails from line 2             18 leaving lines right, 22
                                                                                  doubles and 12 flagged lines
                                                                                  counted
==================================================  ============================  ==============================

The plan of ``output_lines.json`` (26 lines, damaged words in and between lines,
stalls and resets in mid-line) passes on both, with 19 doubles and 20 flagged lines
counted on the present framer. Four faults planted one at a time in a copy of the
framer each fail the run: doubles counted only inside lines, flags counted from the
even byte alone, uncorrectable words always taken as header words between lines, and
never taken.

Lane capture
------------

Each lane passes its serial input through a DELAYF of 128 taps of 25 ps and an
IDDRX2F, so one word clock brings four bits. Before it decodes anything the lane
searches the delay for an edge of the eye on the D21.5 training pattern and then
samples half a bit (42 taps) away from that edge. A word is clean when it reads
``1010`` or ``0101``, and a tap gives a clean window when four clean, equal words
follow six settling cycles. The phase of a clean window is its first bit.

The search runs in these steps:

#. Sweep from tap 0 in steps of eight taps until a tap gives a clean window. A tap
   that gives none within 16 words is passed over, which is what happens to a tap
   that sits on the edge, because its samples take either bit. The phase there
   is the reference. A first clean tap above 42 may have no edge above it inside
   the range, so the sweep then starts again at tap 0.
#. Climb eight taps at a time from the last clean tap while the probe gives a clean
   window of the reference phase. When the probe shows the other phase, or stays
   unclean, the edge lies between the clean tap and the probe, and the climb goes
   on one tap at a time from the tap above the clean one.
#. The first single-tap probe with the other phase, or that stays unclean, is the
   edge. The lane moves 42 taps down from it, or 41 up when it lies below tap 42,
   and locks.

An unclean probe is ambiguous, because the training pattern may have ended during
it. The lane therefore goes back to the clean tap and looks again. A clean window
there within 16 words means the pattern ran through the probe, because the whole
round trip takes at most 50 word clocks and the shortest stretch between two
training sequences is 26 symbols (65 word clocks) of idle, header and one sample.
Without a clean window the pattern has ended, and the lane waits at the clean tap
for the next training sequence and probes again, so the search keeps its progress
from one gap to the next.

A probe costs the move (two cycles a tap), six settling cycles and a window of 4 to
16 words. With the pattern present throughout, the worst of every step together (a
sweep past an unclean tap 0, eleven coarse and eight single-tap probes with an
unclean probe in each climb, and the centring move of 85 cycles) adds up to about
615 word clocks. No skew meets all of these at once, because an unclean tap 0 puts
the next edge 83 taps up, between two coarse probes. A sweep over the skews in 29 ps
steps with 12 ps of random edge jitter gave at most 551 word clocks, and the capture
testbench holds every lane to 600 word clocks (5.0 us, 240 symbols) from its reset. The interface allows training sequences as short as
64 symbols (160 word clocks). The end of a sequence costs at most one probe and the
window at the clean tap, about 45 word clocks, so each sequence advances the search
by at least 115 word clocks and the 515 that need the pattern take at most five
sequences after the one in which the reset ends. At 64 symbols a gap the capture
testbench saw every skew of the sweep lock within 1,094 word clocks and deliver its
first whole frame in the fourth interval after its reset.

Word alignment and decode
~~~~~~~~~~~~~~~~~~~~~~~~~

A locked lane cuts its 4-bit words into 10-bit symbols in a gearbox that keeps the
bits not yet used. While the deframer hunts for a start of header, and before the
first comma, a comma (the ``0011111`` or ``1100000`` that opens K28.1, K28.5 and
K28.7) sets the symbol boundary. We run the comma search one word ahead, on the
deserializer's output, and register its result, so the symbol select starts from
registers and the search adds no cycle.

The 8b/10b decode takes two word clocks. In the first, each sub-block is looked up
on its own: its value, whether it may follow a positive or a negative running
disparity, the disparity it ends at, and for the 6b block the class that decides
which x.7 form may follow it. The second cycle joins the two halves with the
running disparity before the symbol into the byte, the code error, the disparity
error and the running disparity after the symbol. A sample symbol with a code or a
disparity error sets the parity flag of its line, and a symbol with a code error (one
that no encoder sends) also stands as a zero byte in its sample.

The start-of-header toggle is taken from the second decode cycle, one word clock
ahead of the byte register that feeds the deframer. Its latency is therefore the
same as with a one-cycle decode, and the interval stamps and the departure do not
move. Every other output passes the byte register, so a header, for example, is
marked one word clock (8.33 ns) later after its last byte than the toggle flips
after its start of header. Timed from the end of the last bit of the symbol behind
the lane's delay, the capture testbench holds every lane in every case to these
limits:

=====================  ===============================  ============
Output                 Timed from                       Latency (ns)
=====================  ===============================  ============
``soh_toggle`` flips   K27.7, start of header           38.0 to 45.0
``header_valid``       last header byte                 46.3 to 53.3
=====================  ===============================  ============

The spread comes from the two places in a word where a symbol can end and from the
sampling phase.

The output word of a lane is loaded in every cycle and marked only by
``sample_valid``. It is the register at the boundary to the side's capture FIFO and
has no enable, so it can be placed towards the FIFO without taking the deframer's
decisions along.

Capture to SRAM
---------------

Each capture side keeps its logic on its own side of the die. Beside the side's pins
sit its four lanes on the side's word clock and, on the SRAM clock, the read sides of
its four capture FIFOs and the side packer (``capture_packer``). The packer turns
samples into 64-bit words, codes each word with SECDED as it enters its output
queue and sends it, with the fields that form its SRAM address, over a link of
registered stages to the corner turn. There the writer (``corner_write``) takes the
words of the two links, checks the parity of their fields, places every frame in its
interval's half and offers the words to the arbiter with the check bits that they
carry. The only choice that spans both sides is which of two waiting words the
writer sends next.

================  ===============  ===========================================  =============
Part              Clock            Job                                          Placed
================  ===============  ===========================================  =============
lanes             side word clock  deskew, decode, deframe                      side region
capture FIFOs     word, SRAM       64 samples each, LUT RAM                     side region
side packer       SRAM             group packing, zero padding, word marks,     side region
                                   SECDED and field parity
link              SRAM             three register slices, the side's reset      between
                                   level
writer            SRAM             field check, frames to halves, rule O2,      corner turn
                                   flags
================  ===============  ===========================================  =============

Packing
~~~~~~~

Each FIFO hands its samples to two head registers, and the packer serves each of its
four lanes in a slot of its own, one SRAM cycle in four. A lane's sample passes a
selecting stage, which reads the lane's packing state, and a preparing stage, which
works out the sample's place in its group of eight, and is placed in the third cycle
after its slot, so a word leaves as soon as its 64 bits are complete (see the SRAM
map in the interface document). A lane's state is written before its next slot
comes, and each lane is served at 37.5 MS/s against its 16. A first sample restarts
the lane's group and its word count, and a window that ends inside a group is padded
with zero words to the group end, so every word that a lane reader fetches carries
valid check bits. A sample that arrives outside a frame, after a reset or a lost last
sample, is dropped until the next first sample.

The packer knows nothing of intervals. Each word carries these fields, 93 bits in
all (``link_word_t``, bit 92 first):

============  ====  =======  =========================================================
Field         Bits  Place    Content
============  ====  =======  =========================================================
check         8     92-85    SECDED (72,64) check bits of ``data``
field_parity  1     84       even parity over the six fields from ``overflow`` to ``lane``
overflow      1     83       the channel's FIFO refused a sample since its last word
parity        1     82       a sample of the channel failed its parity check since its
                             last word
index         3     81-79    place of the frame's last sample in its group, with ``last``
last          1     78       the frame's last word, always word 2 of its group
count         12    77-66    word of the frame, from 0 at the first sample
lane          2     65-64    channel within the side, A to D or E to H
data          64    63-0     the group word
============  ====  =======  =========================================================

A word with count 0 opens a frame. The queue behind the packer holds three words and
an output register, and the packer stops while the queue could not take every word
already on its way, a condition worked out a cycle ahead, so the link sees only
flip-flops of the packer and the FIFOs see only flip-flops of the packer's choice.

Link
~~~~

A bus that leaves its region crosses a third of the die or more. The left side's
region ends about 34 rows below the corner turn and the right side's about 46 rows
below it and 29 columns to the right, so each link has three register slices
(``register_slice``) between the packer's output register and the writer's intake
register. The words and the ready of every slice are flip-flops, so no ready signal
crosses more than one stage in a cycle. Beside the words four registers carry the
side's reset level (``held``) without flow control, one register in each slice and one at
the writer. The link regions are left to the
placer between the side and the corner turn.

Writer
~~~~~~

The writer takes a word from a link into that side's intake register, registers the
parts of its decision that depend on the channel's state in the next cycle and
decides in the cycle after. The decision is applied to the channel's state one cycle
later still, while the word is in the intake register, and the next word is taken in
that cycle. A side therefore decides at most one word every three cycles, 50 M
words/s against the 24 M words/s of four channels, and the next word of the same
channel is always decided on the state that the previous word left. A decided word
waits in a register of its side, and the output register (``write_word``, held while
``write_request`` is high) takes the two sides' registers in turn. The grant only
loads the output register and frees a side register.

==========================  ==================================  ==========================
Word                        Condition                           Action
==========================  ==================================  ==========================
count 0                     the latest descriptor is current    open the channel on that
                            for the side and new to the         interval, write the frame
                            channel                             in its half
count 0                     any other                           write the frame in the
                                                                next half, provisionally
later word                  the channel writes a frame          write it in the frame's
                                                                half
later word                  the channel writes no frame         drop it
any word to be written      a lane read of another interval     hold it and the side's
                            uses the half (rule O2)             later words
word of a side in reset     none                                drop it
word whose fields fail      none                                drop it, flag the side's
their parity                                                    channels (see "Link word
                                                                checks")
==========================  ==================================  ==========================

The guard of rule O2 is registered from the next values of the read state, so it is
never a cycle late, and it is checked for every word, not only at a frame's start.
A word that is held is decided again two cycles later.

A last word closes the frame. The writer compares the place of its last sample,
word 3g + 2 and index i, with the place that the descriptor's W gives (g and i of
sample W - 1), and a frame that ends elsewhere sets the channel's count flag. The
parity and overflow marks set the parity and count flags of the frame they arrive
in, and an overflow mark on a word that opens a frame counts against the new frame.
A channel reports its frame done to the lane readers (rule O3) only once its last
word has been granted, one cycle after the grant.

Link word checks
~~~~~~~~~~~~~~~~

A word waits in the packer's queue and crosses three link slices before the writer
writes it, and an upset there must not reach the SRAM with clean check bits. The
packer therefore codes each word before it enters the queue, in a register of its
own (``coded_word``) one cycle after the word register (``emit_word``). The encoder
had shared a cycle with the queue's input select at first, which missed 200 MHz in
the side's out-of-context run. The packer adds the eight SECDED (72,64) check bits of
the data, the SRAM code of the interface document, and an even parity bit over the
20 bits of the other fields (``field_parity``). The queue and the link slices hold
all 93 bits and the writer's intake register all but the parity bit. The writer
writes the check bits to the SRAM as they arrive, with no new encode, so a data or
check bit upset on the way is a single error in the SRAM word, which the lane
reader's read corrects and counts in ``SRAM_CORRECTED`` like any other.

The other fields decide where the word goes, so they are checked before the SRAM.
The writer computes their parity as a word enters its intake register and keeps the
result in a register beside it (``look_error``). A word that fails is dropped. Its
lane field is not to be trusted, so the writer sets the count flag of every channel
of the side that has a frame in progress, open or provisional, and each channel of
the side without one carries the flag into the next frame it opens, as it does an
overflow mark. The interval's line therefore leaves with ``FLAG_COUNT``. The dropped
word leaves its SRAM word with the contents of an older interval, so up to three
samples of one channel differ from the model. A channel that has already finished
its frame of the interval flags its next frame instead, so a flip in the last
samples of a window can also flag the next interval's line.

When the dropped word opened its frame (count 0), its channel writes nothing in that
interval and drops the rest of the frame as that of a channel that writes no frame.
The other channels of the side carry the flag in that interval, and the channel
itself in its next frame. A channel that misses a frame then opens its next one an
interval behind, which is the open case D1 of the design review.

Two registers stay unchecked: the packer's word register, where a word spends one
cycle before it is coded, and the fields of the writer's intake register after
their check. An upset in either, or in the packing state that forms the word, can
spoil samples without a flag, as for other data path pipeline registers.

The registers in ``dbf_top`` that hold link words are these, for side ``s`` (0 left,
1 right) and slice ``k`` (0 to 2, 1 the middle one):

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Register
     - Name
     - Holds a word while
   * - coding register
     - ``capture[s].packer.coded_word``
     - ``capture[s].packer.coded_valid``
   * - queue output register
     - ``capture[s].packer.outgoing``
     - ``capture[s].packer.out_valid``
   * - queue entries, LUT RAM
     - ``capture[s].packer.waiting[0]`` to ``[3]``
     - it is one of the ``stored`` entries from ``queue_head`` on
   * - link slice output
     - ``links[s].link.slices[k].slice.out_data``
     - ``links[s].link.slices[k].slice.out_valid``
   * - link slice skid register
     - ``links[s].link.slices[k].slice.skid_data``
     - ``links[s].link.slices[k].slice.skid_valid``
   * - writer intake
     - ``corner.writer.sides[s].look``
     - ``corner.writer.sides[s].look_valid``

One bit flipped in such a register while it holds a word has this effect:

.. list-table::
   :header-rows: 1
   :widths: 34 26 16 24

   * - Bit
     - Lines that may differ from the model
     - Line flag
     - Count
   * - ``data`` or ``check``
     - none
     - none
     - ``SRAM_CORRECTED`` + 1 once a lane reader fetches the word
   * - ``lane``, ``count``, ``last``, ``index``, ``overflow``, ``parity`` or
       ``field_parity``
     - the line of the word's interval, and only the flag of the next line when
       the flip comes in the last samples of a window
     - ``FLAG_COUNT``
     - none

The writer's intake register is the exception: only its ``data`` and ``check`` bits
follow the table. A flip of a bit of a word that the writer drops anyway (a side in
reset, a channel that writes no frame) has no effect.

Provisional frames
~~~~~~~~~~~~~~~~~~

An interval's descriptor reaches the SRAM domain only after the control unit has
collected the headers and decided. In the full-length run of 461990f the first
capture write of every interval came 3.0 us after its start of header, about
2.6 us or 42 samples after the first sample, and when a counted lane delivers no
header the collection window runs its full 20 us. A FIFO of 64 samples cannot hold
either wait on top of the writer's own, so a frame does not wait for its descriptor.
A first word that does not open on the latest descriptor (see the rule below)
starts a provisional frame in the next half, the other half from the latest descriptor's, because the control unit
alternates the halves from one accepted interval to the next. Its words are written
as those of any frame. The next descriptor binds every provisional frame: the
channel opens on that interval with the flags that the frame has gathered, and if
the frame has already ended, its last sample's place is checked then.

A provisional frame that no descriptor binds within ``STALE_CYCLES`` (4,500 SRAM
cycles, 30 us) belongs to a start that was never accepted, and its remaining words
are dropped. The 30 us cover the 20 us collection window and the decision. The
frame's words went to a half that no lane read was using (rule O2), and the next
frame overwrites them.

Binding a frame to its interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In normal operation a frame starts before its descriptor, so its first word finds
the previous interval's descriptor and starts a provisional frame, which the
descriptor that follows binds. A first word opens its channel on the latest
descriptor only when that descriptor is both of these:

* current for the side, which means that it arrived less than ``STALE_CYCLES`` ago,
  counted in the side's own time. The count stops
  in every cycle in which the side's intake holds a word that it has not taken
  (a word held by rule O2, one that waits for the next half, or one that waits for
  its side's decided-word register), because the side's later words, first words
  among them, wait behind that word;
* new to the channel, which means that the channel has not opened on it and has not
  followed it while its side was in reset.

The first condition carries the rule. Starts are at least 495 us apart
(``MIN_START_SPACING``) and a descriptor arrives at most 20 us (the collection
window) and the decision after its start of header, so when the next interval's
first samples come the descriptor is about 470 us old, far past ``STALE_CYCLES``.
A descriptor
that a first word still finds current was therefore sent for the frame's own
interval, and the frame came late only because the writer held its side. The second
condition keeps a false start just after a short frame from opening on the interval
that the channel has already written. Each side counts with a 13-bit LFSR like the
stale timer and keeps the result in a register (``current``), which the decision
reads where it used to read whether any descriptor had arrived, so the decision
gains no logic.

The count runs in the side's own time because of rule O2. In the half swap of the
corner turn testbench the lanes hold half 1 while interval 5's descriptor arrives
just before its frames, and the first words of interval 5 wait in the intake for
more than 30 us. Counted in plain time, the descriptor would no longer be current
when the lanes let go, the words would start provisional frames in the next half,
which is half 0, and there they would overwrite interval 4, which the lanes had not
yet read. Counted in the side's own time, the descriptor is as young as when the
first word came, and the frames open on interval 5 in half 1.

These cases show the rule at work:

===============================  ====================================================
Case                             What the writer does
===============================  ====================================================
a channel misses one frame       A code error in lane C's header of interval k leaves
                                 lane C without a header. The control unit leaves C
                                 out of ``channel_live``, so C adds zeros to line k,
                                 which shows C cleared in its live mask and carries
                                 no flag, because C delivered no header. Channel C
                                 stays on k - 1. Its first word of k + 1 finds k's
                                 descriptor about 470 us old, so it starts a
                                 provisional frame in the next half, which is that of
                                 k + 1, and k + 1's descriptor binds it. Judged by
                                 number alone, the word would open on k, write into
                                 k's half, and every later frame of C would land one
                                 interval behind, so that no later interval is read.
a channel misses two frames      The same, since k + 1's descriptor is as old when
                                 the frame of k + 2 starts.
a side loses its clock           The side is held in reset and its channels follow
                                 the latest descriptor. The first frame after the
                                 return starts at an interval start, hundreds of
                                 microseconds after that descriptor, and is
                                 provisional.
a capture side is reset in       The side's unfinished channels close and follow the
mid-window                       latest descriptor, which is then not new to them,
                                 and the next frame is provisional.
the SRAM domain is reset in      The writer restarts with no current descriptor, so
mid-window                       the next frames are provisional in the next half,
                                 which the reset keeps (below).
a false start with a good CRC    No descriptor binds the provisional frame within
                                 ``STALE_CYCLES``, and its words are dropped. One
                                 that follows a short frame while the descriptor is
                                 still current finds it not new and is dropped too.
===============================  ====================================================

The rule rests on the start spacing. Should the writer hold a side for more than
about 440 us between a descriptor and the next interval's first sample, which takes
lanes a whole interval late, a channel that missed the descriptor's frame could still
open on it. The frames of that side then overflow their FIFOs and carry the count
flag anyway, and the channel is back in step at the next interval. The unit
testbenches compress the intervals, so each of them keeps every descriptor at least
``STALE_CYCLES`` older than the next interval's first sample.

Halves after a reset
~~~~~~~~~~~~~~~~~~~~

The next half is kept through a reset of the SRAM domain, so the frames after such
a reset are not held. The control domain's reset reaches the writer through a
two-flop synchronizer of its own in the corner turn, asserted at once and released
on the SRAM clock, one more crossing from the control domain to the SRAM domain. After a reset of the control domain the control unit takes
half 0, unless half 0 holds an interval that has not yet departed and half 1 does
not, and the SRAM domain cannot tell departures. The writer therefore keeps the next
half only where the answer is certain: after a board reset, which resets the SRAM
domain with the control domain and leaves no interval in flight (half 0), and when
the latest interval was on half 1 (half 0 again). Otherwise the next half is unknown
until the next descriptor, and a first word waits for it, holding its side's later
words, as in the ``resets`` case, where the control reset meets an interval on half
0 and the next frame waits 2.6 us (42 samples) for its descriptor. A first word that
waits longer than ``STALE_CYCLES`` is dropped with the rest of its frame. Waiting
cannot be avoided there, because the lanes may have read the interval on half 0
(with W up to about 500 they read all four passes at once, soon after staging)
while it has not departed, and a frame written into half 0 would then lose its first
words to the other half. Should a descriptor still name the other half than the
frame's, the writer sets the channel's count flag, because the frame's first words
are in the other half (the corner path testbench makes this case).

FIFO depth
~~~~~~~~~~

A capture FIFO must hold the samples that arrive while the writer cannot take its
channel's words. A channel gains a sample every 9.4 SRAM cycles (150 MHz over
16 MS/s). The path from a sample's FIFO write to the request of the word that it
completes takes these cycles:

===============================================  ============  =====================
Step                                             SRAM cycles   Added to the old path
===============================================  ============  =====================
write pointer synchronized, decoded, head read   5             none
second head register                             1             1
lane slot, selecting, preparing, word register   4             1
coding register (see "Link word checks")         1             1
queue output register                            1             none
link slices                                      3             3
writer intake, decision parts, decision          3             3
output register (``write_request``)              1             none
the three capture-clock registers before the     none          minus 3 word clocks
old FIFO                                                       (25 ns)
===============================================  ============  =====================

That is 19 cycles (127 ns), of which the packer takes 12, and the capture and corner
path testbenches measure both (below).
Under rules P1 and P2 only a promoted staging read and a promoted host write go
ahead of capture, each at most once in 17 grants, so a capture word waits at most two
cycles for the bus. The arbiter's registered grant adds one more, and we take the
writer's worst wait as 8 cycles until the arbiter's own figure is stated. A side's
words also share the output register with the other side's, at most one cycle each.
Rule O2 holds capture words while a lane read of another interval uses their half.
On the fixed schedule the reads of an interval end about 285 us into the next
interval, more than 200 us before capture needs that half again, so O2 holds nothing
in normal operation. When the lanes are late the hold has no bound, the FIFO
overflows and the new interval's line carries the count flag, as rule O2 states.

The wait in normal operation is therefore about 28 cycles, three samples. A depth of
64 samples covers about 600 cycles (4 us), more than twice the need, and also covers
the descriptor wait of 2.6 us after a control reset. The top-level testbench reports
the high-water mark of the eight FIFOs, and the full-length case must stay at or below
half the depth (``capture_fifo_margin``). In the full-length run at 3ac1406
(``tb/top/run.sh full``) the high-water mark was 2 samples, and the first capture
write of each interval came 0.73 us after its start of header, against 3.0 us when
frames waited for their descriptor. In the ``resets`` case, where a frame waits for
its descriptor after the control reset, it was 24 samples.

Reset of a capture side and its FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture FIFO and its side's packer are reset as one unit across their two clocks.
The side's SRAM-clock part (the FIFO read sides, the overflow synchronizers, the
packer and its queue) is held in reset while the side's capture domain or the SRAM
domain is in reset. The capture reset reaches it through a synchronizer that asserts
at once and releases 16 SRAM cycles after the capture reset ends. Each FIFO's write
side is held while its read side is in reset and is released two word clocks after
the read side, so both pointers are zero and synchronized before the first sample is
written. For example, a side reset in mid-window with both pointers at 45 sets the
write pointer to 0 at once and the read pointer to 0 two SRAM cycles later, and
neither side moves until both are released. The read side never sees 0 - 45 = 83
entries, and no sample offered while the write side is held is taken (``capture_ready``
is low).

The link keeps the words it holds. The writer drops every word of a side whose
``held`` level it sees, and the level lasts at least 16 cycles, longer than the seven
words of a link and its intake register take to drain. While the level is high the writer closes the side's
channels that have not finished their frame and lets them follow the latest
descriptor, so their next first word starts a provisional frame for the next
interval, and the packer's groups start again at that first sample. A channel whose
last finished frame is older than the descriptor at the start of the level is closed
too, because that frame would otherwise pass as the descriptor's. A live channel
that a side reset has closed after its interval's descriptor arrived, and that has
opened no frame since, is cut. The lane readers do not wait for a cut channel. Once
it is seen before the interval's reads start, it leaves the interval's live set, its
passes read as zeros, and the read report sets the count flag and the side's lost
flag, which reach the line's trailer. Once started, the reads run to their end
whatever the writer does next, because every word they read is already in the SRAM.
For example, a side reset 30 us into a window of 1,500 samples leaves that line with
the other side's channels as captured, the reset side's channels zero, and the count
and lost flags in its trailer. A reset of the
SRAM domain alone resets the packers, the links and the writer and holds the write
sides of all eight FIFOs in the same way.

=======================================  ============================================
Reset                                    Release order
=======================================  ============================================
capture side alone                       FIFO write sides and lanes in reset at once,
                                         read sides and packer two SRAM cycles later;
                                         read sides and packer released 16 SRAM cycles
                                         after the capture reset, write sides two word
                                         clocks after that
SRAM domain alone                        read sides, packers, links and writer with the
                                         SRAM reset, write sides held from two word
                                         clocks later and released two word clocks after
                                         the SRAM reset
=======================================  ============================================

Resources
~~~~~~~~~

Each FIFO is 64 words of 30 bits (the sample, its parity, the first and last flags,
a parity bit over the flags and the FIFO's own parity bit) in 32 TRELLIS_DPR16X4.
The eight DP16KD of the former 512-sample FIFOs in the corner turn are freed. Yosys
maps one side's FIFOs and packer (``capture_packer`` at 3ac1406) to 1,396 LUT4, 54
CCU2C, 171 TRELLIS_DPR16X4 (the four FIFOs, the packing state and the queue) and
1,166 flip-flops, and the floorplan sizes the side's region from these figures.

The check bits and the field parity widen the words in the queue and the link from
84 to 93 bits. For each side that is 93 flip-flops in the coding register, 9 in the
queue's output register, 54 in the three link slices (an output and a skid register
each), 9 in the writer's intake register (its check bits and the check result,
because the parity bit itself is not kept there) and three more TRELLIS_DPR16X4 for
the queue's LUT RAM. The SECDED encoder moves from the writer to the packers, one per
side as before. Yosys maps the units alone as follows, before (3d8757b) and after the
change:

==================  ==============  ==============  ====================
Module              LUT4            TRELLIS_FF      TRELLIS_DPR16X4
==================  ==============  ==============  ====================
``capture_packer``  1,396 to 1,486  1,166 to 1,270  171 to 174
``capture_link``    268 to 295      513 to 567      none
``corner_write``    1,099 to 1,005  880 to 898      none
==================  ==============  ==============  ====================

For the whole design, with two packers and two links, that is 334 flip-flops,
6 TRELLIS_DPR16X4 and 140 LUT4 more.

Verification
~~~~~~~~~~~~

============================  ==============================================================
Testbench                     What it checks
============================  ==============================================================
``tb/capture``, packer        one side's FIFOs and packer against a reference packing: the
                              words, their fields, marks, check bits and field parity, the
                              zero padding, samples outside a frame dropped, the 12-cycle
                              path, the release order of a side reset and of an SRAM
                              reset, and a sample offered in the first word clock after
                              each reset
``tb/sram``, corner path      both sides, links, writer and readers: the 19-cycle path,
                              frames bound by a descriptor before, during and after them,
                              a descriptor whose half is not the frame's, a frame that is
                              never bound, a control reset with the next half unknown and
                              known, a FIFO pointer upset, a channel that misses one frame
                              and one that misses two in a row
``tb/sram``, corner turn      the same with the arbiter and the SRAM model, rule O2 with
                              the lanes held, the domain resets, a side reset in
                              mid-window, between a descriptor and its window and during a
                              held read of the interval before, and a data, a lane and a
                              count bit flipped in a packer's queue and in the middle link
                              slice: the data flips corrected and counted with the line
                              bit-exact, the others dropped with the count flag
``tb/sram``, SRAM resets      the soft reset and the SRAM domain reset alone in each of the
                              eight cycles after a host write or a scrub write-back is
                              issued and the six after a host read: each written word
                              holds its data as the reset ends, the next read of the word
                              answers, the parts take no write that was not issued, and
                              from the first SRAM edge the data pins are driven exactly in
                              the data phase of every write the parts take
``tb/top``                    every line bit-exact or flagged, the FIFO high-water mark of
                              every case, at most 32 samples in the full-length case,
                              each capture side and the SRAM domain reset alone in
                              mid-window with the FIFO pointers away from zero, a
                              code error in one lane's header (``missed_header``) and a
                              side's clock lost in mid-window (``carry_side_cut``)
============================  ==============================================================

Loss of a capture clock
-----------------------

The clock supervisor sees a side's forwarded clock as lost when its word clock
stops toggling for 64 control cycles (1.16 us). From then on the side's four channels contribute zeros to
every line and every line carries that side's lost flag. When the clock has toggled
again for 100 us the side's capture domain is released from reset, its lanes train
on the next gap's training pattern, and the side rejoins at the first interval start
whose header it receives whole. The hold ends within the interval after the return,
and the search then needs at most five training sequences of the minimum length, so
the first whole frame comes by the seventh interval start after the return, inside
the ten that the specification allows. A loss during the hold or during the search
starts the hold again from the next return.

The loss resets the side's capture domain, so a clock that stops inside a window
cuts the side's channels of that interval as a side reset does (see "Reset of a
capture side and its FIFOs"). That line keeps the other side's channels as captured,
has the lost side's channels zero and carries the count flag and the side's lost flag
in its trailer. Its header came with both sides, so the header's live mask and flags
are those of its descriptor, and the header's lost flag starts with the first
interval whose header the side misses.

Reset of one clock domain
-------------------------

Every domain has its own reset, asserted asynchronously and released on its own
clock, and no port accepts a transfer while the logic behind it is in reset. The SRAM
domain's reset is the exception, because it also rises on its own clock, at the
second or third SRAM edge after its synchronizer's input. The arbiter's issue
register takes it as data, so it never holds a command that the reset has half
cleared. A reset of one domain alone spoils at most the lines in flight through that
domain, and those lines are flagged or do not leave. The next interval accepted after
the reset ends is processed normally.

=============  ==================================================================
Domain         A reset of this domain alone
=============  ==================================================================
Capture side   The side's lanes return to training and drop the frame in
               progress. The side's capture FIFOs and packer are held in reset with
               them and released in order (see "Capture to SRAM"). Its channels
               follow the latest descriptor and rejoin at the next interval start,
               so the interval in flight reads the channels it lost as zeros and
               carries the count flag and the side's lost flag in its trailer.
SRAM           The arbiter, scrubber, staging, readers, writer, side packers and
               links restart, and every capture FIFO is emptied with its write side
               held until its read side is released. Host writes not yet issued are
               dropped and reported in the library status, and every write already
               issued lands whole (X1). The interval being read loses its remaining
               samples, so its lines carry the count flag, and an interval whose
               staging was cut carries the not-staged flag. The interval being
               written loses the rest of its frames and its line carries the count
               flag. The next frames start provisionally in the next half, which
               the reset keeps.
Processing     The lanes, the beam unit and the schedule restart and the lines in
               flight do not leave. The timebase restarts at zero, and the control
               domain discards the stamps it holds.
Output         The framer and serializer restart. A line in progress is cut and the
               link sends idles until the next line starts.
Control        The register bank, start acceptance and supervisor restart, so
               every register returns to its reset value and all lanes retrain.
               The schedule keeps firing the intervals it holds, and the first
               interval accepted after the reset takes the SRAM half whose
               schedule slot is idle, so an interval in flight keeps its half,
               its passes and its departure. See "Resets" in the control unit
               section.
=============  ==================================================================

Clock crossings of the whole design
-----------------------------------

The clocks, their sources and the reset of each domain are listed in the clock and
reset plan. Every crossing between them is taken from the routed netlist, not from
this document, by ``tools/check_crossings.py`` (``make crossings``). It follows every
register, RAM, multiplier and I/O logic input back through the logic to the
registers, pins and PLL lock outputs that reach it, and a load that is reached from
a clock other than its own is a crossing. A load passes only when it is the first
stage of one of the synchronizers below, and each kind has its own bound on the
routed delay.

The routed delays are the arrival times of nextpnr's timing report, which the flow
writes with ``--detailed-timing-report``. For each register input the report gives
the earliest and latest arrival after the launching clock edge, which includes the
clock-to-output time, the routing and any logic between. Where a load is also
reached from its own clock, the report does not say which arrival belongs to which
clock, so we take the latest of them. That can only overstate a crossing, and the
table of the tool marks such figures.

==============  ==========================================================  ==============================
Kind            Load                                                        Bound on the routed delay
==============  ==========================================================  ==============================
two-flop        first stage of ``sync_bit``, fed straight from a register   one destination period
                or pin, with a second stage behind it
two-flop reset  the same, when the source is a reset synchronizer output    two source periods
gray            first stage of an ``async_fifo`` pointer, fed straight      skew across the pointer bits,
                from the other side's Gray pointer register                 the shorter of the two periods
handshake       any load reached only from the held word of a               latest data less earliest
                ``handshake``, ``event_crossing`` included                  request, stages x destination
                                                                            period
reset           asynchronous reset of a reset synchronizer (``reset_sync``  two source periods, none from
                or a ``sync_bit`` that shifts in a constant)                a pin or a PLL lock
stopped clock   I/O logic reset of a capture side, changed by the start-up  one forwarded-clock period
                sequence while its edge clock is stopped
phase           register of one PLL output that takes data from another     launch edge to the next
                output of the same PLL at the same frequency                capture edge
FIFO RAM        memory of an ``async_fifo``                                 none, its pointers order it
LUT RAM read    register of a LUT RAM ``async_fifo`` that the memory's      latest data less earliest
                asynchronous read reaches, inside the same FIFO             write pointer, two
                                                                            destination periods
scheduled RAM   replica store and weight banks                              none, the schedule and the
                                                                            read windows order it
==============  ==========================================================  ==============================

The handshake bound follows from its protocol. The held word and the request toggle
change on the same source edge. The destination cannot act on the word before the
request has passed both stages of its synchronizer, which is at least two
destination periods after the first edge that could have caught the request. The
word may therefore arrive up to that long after the request. The Gray pointer bound
keeps two successive pointer values from overlapping at the destination, and the
reset bound makes the far side of a handshake or FIFO flushed before the near side,
whose reset lasts at least two of its own periods, can leave reset and send again.
A reset from the board pin or a PLL lock has no clock to be timed against, and the
table lists its delay without a bound.

A FIFO in LUT RAM (the capture FIFOs) reads its memory without a clock, so the
write of an entry reaches the read side's head register through the RAM's read
multiplexers, on the write clock. The pointers order that path. The write pointer
that covers an entry leaves its register on the same write edge as the entry's data,
and the head register can take the entry only after the pointer has passed both
synchronizer stages, been decoded and set the read side's count, four read edges
after the first edge that caught it. We bound the path by the synchronizer alone:
the data may reach the head register at most two read periods after the pointer's
earliest arrival at the first stage, and the decode and count registers are kept as
margin for setup, the synchronizer's capture window and clock skew. For the capture
FIFOs at 150 MHz the bound is 13.33 ns.

Nextpnr does not time a LUT RAM from its write clock, so the check builds the
figure itself. It takes the write clock to read data delay of the RAM from the
Trellis timing database (0.72 ns at speed grade 8) and adds the latest arrival at
the head register from the read clock, which also holds the read address path in
front of the RAM and so only overstates the data. It then subtracts the earliest
arrival of the write pointer at its first stage. Every register that a LUT RAM's
read data reach through logic must be a bit of its FIFO's head register on the read
clock, which the check takes as a register named inside the FIFO or one that shares
the clock enable of such a register, because synthesis may name a head bit after the
net it drives outside the FIFO. A LUT RAM FIFO whose read data reach no register
fails as well.

The table gives the worst figure of each pair of domains on seed 3 of an earlier
whole-design run (169df8f), which had 122 crossings and missed one bound, the SRAM
read retiming. On seed 3 of 93b94ba the check finds 135 crossings, which reach 2,029
loads, every one the first stage of a recognized synchronizer and inside its bound,
and seeds 1, 2 and 4 give the same (``runs/whole-design``). ``make crossings`` prints
the full table of a routed seed. The handshake figures above 9 ns all come from
loads that their own clock reaches as well, so they overstate the crossing.

===================  ===================  ============================================  =================
From                 To                   Synchronizers                                 Worst, bound (ns)
===================  ===================  ============================================  =================
pins, PLL lock       every domain         reset synchronizers, three SPI two-flops       SPI 3.76, 18.18
capture word (each)  SRAM                 4 FIFOs, their pointers, 4 two-flop, reset     two-flop 2.92, 6.67
capture word (each)  control              4 header handshakes, 9 two-flop, resets        handshake 15.57, 36.36
capture word (each)  processing           4 start-of-header two-flop                     1.37, 10.00
capture word (each)  forwarded clock      capture reset, two-flop reset                  11.10, 16.67
forwarded (each)     capture word         4 I/O logic resets, stopped clock              2.49, 4.17
control              processing           2 handshakes, 12 two-flop, reset               handshake 11.14, 20.00
control              SRAM                 2 handshakes, 4 two-flop, reset                handshake 10.16, 13.33
control              capture word (each)  4 two-flop, resets                             1.79, 8.33
processing           control              10 handshakes, 13 two-flop, resets             handshake 12.99, 36.36
processing           SRAM                 handshake, 2 pointers, 4 two-flop, reset       handshake 9.35, 13.33
processing           output word          FIFO, its pointer, reset                       skew 0.62, 10.00
SRAM                 processing           2 FIFOs, 2 handshakes, 2 scheduled RAMs        skew 0.61, 6.67
SRAM                 control              2 handshakes, 4 two-flop, reset                handshake 11.24, 36.36
SRAM                 capture word (each)  4 FIFO pointers, resets                        reset 7.02, 13.33
output word          processing           pointer, reset                                 1.12, 10.00
output word          control              handshake of the upset counts                  not routed yet
output edge          output word          2 reset synchronizers                          4.38, 10.00
===================  ===================  ============================================  =================

The handshake that carries the framer's double and flagged line counts from the
output word clock to the control domain replaced a flag toggle into the processing
domain after the routed runs above, so their figures do not cover it. It is the
``handshake`` module of the other event counts, which the check recognizes. The
stores' read windows, five two-flop levels from the processing domain into the SRAM
domain, also came after those runs, and so did the third handshake from the SRAM
domain into the control domain, which carries the scrubber's next read and pass
count. So did two more: in each control copy, the two-flop synchronizer of the
arbiter's host-write issue toggle (SRAM to control), and in the corner turn, the
two-flop synchronizer of ``sram_down`` on the control clock, which gates the control
side of the library and descriptor crossings. Each copy's synchronizer of the SRAM
domain's reset is set by ``sram_down``, where in those runs it was set by the SRAM
reset.

The SRAM read data cross no clock, because the input registers of the data pins
run on the SRAM clock (interface document, "SRAM"). Earlier trees caught them on a
phase-shifted copy of that clock, and their retiming onto the SRAM clock was the one
bound that the check found missed.

Two points are outside the check. The replica store and the weight banks are
written on the SRAM clock and read on the processing clock, and the check takes it on
trust that the schedule orders the staging writes and the read windows the scrub
write-backs (see "Scrub write-backs against lane reads"). Also, the check relies on
the ``src`` attribute that synthesis keeps on every register, so a synchronizer
written outside ``rtl/common`` is not recognized and fails.

``make crossings`` runs four planted faults before the real check:

==========================================================  ==============================
Run                                                         Result
==========================================================  ==============================
seed 3 of 93b94ba as routed                                 PASS
``control.timing.epoch`` wired to lane 0's start-of-header  FAIL, "no synchronizer" on that
toggle without its synchronizer (a copy of the netlist)     load, as it must
a register outside the first LUT RAM FIFO, on its read      FAIL, "read data of the LUT
clock, wired to that FIFO's memory output (a copy of the    RAM FIFO reach a load other
netlist)                                                    than its head register"
that FIFO's read data 100 ns later (a copy of the timing    FAIL, "data - pointer exceeds
report)                                                     the bound"
seed 3 with every bound cut to a quarter                    FAIL on 32 more rows, the
                                                            prefetch read pointer skew
                                                            among them, as it must
==========================================================  ==============================

The two LUT RAM faults and the LUT RAM read rows came after the whole-design runs
above and have not been run on one. ``make crossing-check`` (the ``crossing`` check of
CI) routes one LUT RAM FIFO between a 120 MHz and a 200 MHz pin clock
(``tests/cases/crossings/fifo_ram``) and runs the check and both faults on it. At
the commit that added them the FIFO's 18 read data loads gave 3.53 ns against their
10.00 ns bound, and both faults failed as they must, while the check before the
change passed both. ``tb/capture/synth.sh`` also runs the check on every routed seed
of the capture side in its harness.

Golden image
------------

A small golden image with the same pinout is packed with the working image into
one flash image by ``ecpmulti``. It keeps the SRAM deselected, sends K28.5 idles on
the output pairs and answers SPI status reads with a golden-image flag. The device
boots it when the working image fails its CRC. The flash image is for a 128 Mbit
part: the working image at 0x000000, the golden image at 0x800000, a second copy of
the working image at 0xC00000, which a refresh from the golden image loads, and the
jump command to the golden image in the last 256 bytes. Each image is written
uncompressed, the working image with its block RAM contents (2.41 MB), so a 64 Mbit
part would not hold the golden image and the copy in its upper half, which can be
write-protected as one block. No board is available here, so the fallback has not
been seen on hardware.

Compression arithmetic
----------------------

Every rule below is bit-exact. The Python model in ``model/dbf_model`` implements the
same rules, and the RTL must agree with it sample for sample. The sizes live in
``rtl/pkg/dbf_pkg.sv`` and ``model/dbf_model/params.py``, and a test checks that the
two agree.

Rounding
~~~~~~~~

``round(x, s)`` divides by ``2^s`` and rounds to the nearest integer, ties to even,
for ``s > 0``. For ``s <= 0`` it is ``x << -s``. In logic it is
``(x + 2^(s-1)) >>> s`` with the LSB of the result cleared when the dropped bits are
exactly ``10...0`` (``ROUND_HALF_EVEN``). For example ``round(5, 1) = 2``,
``round(7, 1) = 4``, ``round(-5, 1) = -2`` and ``round(6, 2) = 2``. Every rounding in
this section is of this kind.

We round ties to even because rounding half up adds a mean error of ``2^-(s+1)`` LSB
that is the same in every channel. With uniform weights the beam adds that bias
coherently, and in the worst case of the quantization sweep it raised the loss from
0.13 dB to 0.65 dB.

Transform structure
~~~~~~~~~~~~~~~~~~~

Both transforms are built from 13 radix-2 hardware stages. For ``N = 2^n`` the FFT
bypasses its first ``13 - n`` stages and the IFFT its last ``13 - n`` stages. A
bypassed stage passes its input unchanged but keeps its delay, so every mode has the
latency of the 8,192-point mode.

FFT, decimation in frequency, natural order in, bit-reversed order out. Stage ``s``
(1 to 13) has span ``D = 2^(13-s)``. Within each block of ``2D`` stream samples
``a = x[j]``, ``b = x[j+D]`` (``j < D``) it writes ``x[j] = a + b`` and
``x[j+D] = a - b``. Stages pair as (1,2), (3,4) ... (11,12), and stage 13 stands alone.

* After the first stage of a pair (odd ``s``), the last quarter of each block of
  ``2D`` samples is multiplied by ``-j`` (exact, a swap and a negation).
* After the second stage of a pair (even ``s``, span ``D``), each block of
  ``M = 4D`` samples is multiplied by the twiddle ``W_M^(r * k)``, where the
  sample's position in the block is ``q*D + r`` and ``k = [0, 2, 1, 3][q]``.
  ``W_M = exp(-2 pi j / M)``.
* In the 4,096-point mode stage 2 is the first stage that runs. It acts as a lone
  radix-2 stage: no ``-j`` after it, and the twiddle after it is
  ``W_(2D)^j`` on the lower half ``x[j+D]`` of each block of ``2D``.
* Stage 13 has no twiddle.

IFFT, decimation in time, bit-reversed order in, natural order out. Stage ``s``
(1 to 13) has span ``D = 2^(s-1)``. Stage 1 stands alone and stages pair as (2,3),
(4,5) ... (12,13).

* Before the first stage of a pair (even ``s``, span ``D``), each block of
  ``M = 4D`` samples is multiplied by ``W_M^(-r * k)`` with ``q``, ``r`` and ``k``
  as above.
* Before the second stage of a pair (odd ``s > 1``, span ``D``), the last quarter of
  each block of ``2D`` samples is multiplied by ``+j``.
* In the 4,096-point mode stage 12 is the last stage that runs. It acts as a lone
  radix-2 stage: no pair twiddle, and the lower half ``x[j+D]`` of each block of
  ``2D`` is multiplied by ``W_(2D)^(-j)`` before the butterfly.

FFT arithmetic
~~~~~~~~~~~~~~

Twiddles are ``W_M^e = cos(2 pi e/M) - j sin(2 pi e/M)``. Each component is stored
as the 18-bit two's complement integer ``floor(x * 2^16 + 0.5)``, so 1.0 is 65,536 and
``W_8^1`` is (46,341, -46,341). No scaled component lies within 5e-4 of a tie, so every
double-precision library gives the same table. The IFFT uses the conjugates of the
same entries. A twiddle product is the exact complex product with each component
rounded by 16 bits, whatever the multiplier structure.

FFT mantissas are 19 bits (``FFT_WIDTH``). A 12-bit sample enters as the mantissa
``x * 2^3`` (``FFT_INPUT_FRAC``) with exponent 0, and the ``N - W`` samples after the
window are zeros. Butterflies are exact. In the 8,192-point mode the butterfly output
of stage 4 is rounded by one bit and the exponent of every sample grows by one
(``FFT_SHIFT_8192``). No other stage shifts.

After the twiddle of stages 4, 6, 8, 10 and 12 a block floating point step splits the
stream into its independent sub-transforms, which are the contiguous sub-blocks of
``2^(13-s)`` samples (512, 128, 32, 8 and 2). For each sub-block ``u`` is the OR over
its samples of ``v ^ (v >>> 18)`` for both components, ``L`` is the bit length of
``u``, and ``shift = max(0, L - 15)`` (``BFP_TARGET``). Every sample of the sub-block
becomes ``round(v, shift)`` and its exponent grows by ``shift``. The hardware finds
``u`` as the sub-block leaves the stage and applies the shift as it leaves a buffer one
sub-block deep. Each FFT output pair (the last sub-blocks of two samples) carries the
sum of its shifts.

The replica spectrum is stored as 16-bit I/Q, conjugated by the host, in natural bin
order. FFT output ``m`` is multiplied by replica bin ``bitrev_n(m)``. The product
``round(F * R, 14)`` (``REPLICA_SHIFT``) fits 20 bits (``IFFT_IN_WIDTH``) and keeps the
exponent of ``F``.

IFFT arithmetic
~~~~~~~~~~~~~~~

The IFFT input first passes a look-ahead alignment over blocks of ``ALIGN_BLOCK`` =
1,024 stream samples. For each block the largest exponent ``e_max`` is found, and
every sample ``x`` with exponent ``e`` becomes ``round(x, e_max - e)`` with exponent
``e_max``. For example, a block whose samples carry exponents 4 and 6 leaves with
exponent 6, and the sample 37 with exponent 4 becomes ``round(37, 2) = 9``. The
hardware finds ``e_max`` as the block enters a buffer one block deep and applies the
shifts as it leaves, which takes ``ALIGN_BLOCK`` + 5 cycles.

Inside stage ``s`` the order is: the twiddle or ``+j`` on the input stream, the
alignment of the two blocks, the exact butterfly, and the output shift. When stage
``s`` merges two blocks of ``D`` samples with exponents ``eA`` and ``eB``, the block
with the smaller exponent is first rounded by the difference, the stage works at the
larger exponent, and its output is ``round(y, IFFT_SHIFT[s])`` with exponent
``max(eA, eB) + IFFT_SHIFT[s]``. Twiddle products are rounded by 16 bits as in the FFT.
After the last stage that runs, the line carries one exponent ``E``.

Stages 1 to 10 merge blocks inside one look-ahead block, so ``eA = eB`` there and
only stages 11 to 13 align in hardware. Every exponent is the sum of five block
floating point shifts of at most ``FFT_WIDTH - 1 - BFP_TARGET`` = 3 and of shifts that
the whole line shares, so no difference ``e_max - e`` or ``|eA - eB|`` exceeds 15. The
aligners are built for that distance, and the model refuses any larger one.

=================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Stage              1   2   3   4   5   6   7   8   9   10  11  12  13
=================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
``IFFT_SHIFT``     0   1   0   1   0   1   0   1   0   1   1   1   1
``IFFT_WIDTH``     21  21  22  22  23  23  24  24  25  25  25  25  25
=================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

In ``dbf_pkg`` these tables and ``FFT_SHIFT_8192`` are the functions ``ifft_shift``,
``ifft_width`` and ``fft_shift_8192`` of the stage number.
``IFFT_WIDTH[s]`` holds the output of stage ``s`` and the twiddle product formed from
it for stage ``s + 1``. The widths are the smallest that no input can overflow, so the
IFFT never saturates. The model proves this by bound arithmetic. It carries a
component bound and a magnitude bound from the 12-bit input through the FFT, the
product with any 16-bit replica and every IFFT stage. A butterfly doubles both
bounds, a twiddle turns the magnitude bound into the component bound, and each
rounding adds half an LSB per component. The widths are the largest over the three
modes. A constant IFFT input of the largest product, ``2^18``, reaches every width,
so no width can lose a bit. ``E`` is at most 24, which fits ``EXPONENT_BITS``.

Lane pair
~~~~~~~~~

Both lanes start every pass in the same cycle with the same ``N`` and ``W``, so
every counter, mode flag and address that depends only on the pass timing is built
once and serves both. Everything that depends on the data is built per lane: the
block exponents and shifts of the FFT, the alignment distances of the IFFT, the
complex products, the parity checks and the line flags. A lane whose FIFO runs empty
pads its own window with a zero and flags its own line, while the other lane goes
on reading.

Each delay memory, sub-block buffer and the look-ahead buffer holds both lanes in one
word, lane 1 above lane 0, and each lane's half keeps its own parity bit per
mantissa. An upset in one half flags only that lane's line. An uncorrectable twiddle
word or a replica store double error reaches both lanes and flags both lines of the
pass. Because the counters are shared, an upset in one of them can spoil both lines
of the pass it falls in, and such a pass is flagged as described below.

The merged words fill block RAM better than two narrow ones. For example the FFT
stage 3 delay of 1,024 words of 80 bits takes 5 DP16KD in the 1K x 18 mode, where two
separate words of 40 bits would take 2 x 3. "Block RAM" below lists every memory of
the lanes.

Shared counters and tokens
~~~~~~~~~~~~~~~~~~~~~~~~~~

Parity cannot see an upset in a shared counter or control token. A delay memory
read from the wrong address returns whole words with good parity, and a wrong
position, mode or first sample spoils the samples of both lanes. Every such register
therefore has a second copy (``lane_check``) that loads the register's own next value
and is compared with it in every cycle. After a mismatch the copy follows the
register again, so a flip is reported once, and the counter is back in step when the
next pass reloads it. The comparison is registered and no sample waits for it, so
``LANE_LATENCY`` and the lines are unchanged. A copy that loads only with its
register's enable keeps its value after a flip, so it reports only the first cycle
of the difference.

A mismatch marks passes, not tags. The control word ``lane_ctrl_t`` carries a
``spoiled`` bit beside first, valid, tag and log2n, and every token hands a mark on in
the cycle after it arrives: to its pending pass while one is pending (``armed``), and
otherwise to the pass at its output. A mark moves one module a cycle and a sample at
least one, so the mark overtakes the samples it stands for. At the output a marked
pass sets ``FLAG_COUNT`` on the lines of both lanes, next to the flags of its tag, so
a flip of a tag bit is flagged like any other.

A mismatch in a module marks the passes inside it:

* the pass pending in the module's token, from the cycle after its first sample
  entered until its first sample leaves, and
* the pass at the token's output while it is valid, or the last pass that left when
  none is pending.

The pass control at the input holds only the pass that it reads, and marks that one.

Most registers matter only part of the time, and a flip outside that time spoils
nothing, so their mismatch counts only then:

====================================================  =====================================
Registers                                             Mismatch counts
====================================================  =====================================
``armed``, ``fire``, first and valid of ``ctrl_out``  always, and always marks the output's
                                                      pass
short token chains (``g_chain.chain``), ``active``,   always
``ctrl_read``, ``ctrl_input``
``lfsr``, ``tag_pending``, ``log2n_pending``          while a pass is pending
``count``, tag and log2n of ``ctrl_out``              while the output is valid, and marks
                                                      the output's pass only
positions, modes and delay addresses of the module    while a pass is pending or the output
                                                      is valid
``position``, ``pass_log2n``, ``pass_window``,        while the pass is read (``active``)
``input_tag``
====================================================  =====================================

For example, a flip of bit 3 of ``position_a`` in FFT stage 5 while pass 2 streams
through it spoils the butterflies of pass 2 in both lanes until its next first. The
copy's mismatch is registered in the next cycle, the stage registers it again at
the token, which may be placed far from the register, and the token marks pass 2
in the cycle after that. Both lanes' lines of pass 2 leave with ``FLAG_COUNT``, and
the lines of passes 1 and 3 are bit-identical to the model. The token's own
registers mark a cycle sooner.

A module holds two passes only while the latter's first samples enter before the
former's last ones leave, that is when its latency plus ``N`` exceeds the pass spacing.
At 9,000 cycles that happens at 8,192 points in modules of more than 808 cycles, and
never at 2,048 or 4,096 points, where the longest module (IFFT stage 13, 4,102 cycles)
plus ``N`` stays below 9,000. A flip in mid-pass at 2,048 points therefore flags the two
lines of exactly one pass.

The twiddle scrubber needs no flag. A flip of its state or address between a scrub
read and the write-back could write a whole word to another address, where no read
would see the error. Its state and address (``g_twiddle[2].rom.g_block.scrub_state``,
2 bits, and ``scrub_address``, 10 bits, and the same under ``g_twiddle[4]`` with 8
address bits) therefore have a copy too. A write needs the state that it belongs to
(``SCRUB_WRITTEN``) and agreement of the copy in the cycle of the write and the one
before, and a mismatch sends the scrubber back to read the word again. The table
keeps its contents, and the word is repaired on a later visit.

The registers are listed below, under ``dbf_top.compression_unit`` (the
``compression_lane`` instance). A timer token (``token.g_timer``) has ``lfsr``, ``armed``
(1 bit), ``fire`` (1), ``tag_pending`` (2), ``log2n_pending`` (4), ``count`` (15) and
``ctrl_out`` (9 bits: first 8, valid 7, tag 6-5, log2n 4-1, spoiled 0). A token of at most
four cycles is a chain ``token.g_chain.chain[i]`` of 9-bit words. A delay memory
``<delay>`` has ``<delay>.g_memory.write_address`` and ``read_address``, or, for 17 to 128
words in LUT RAM rows, ``<delay>.g_segments.write_address`` (4 bits) and, where the last
row is not a register, ``<delay>.g_segments.g_last_row.read_address`` (4).

========================================  =========================================================
Module                                    Registers and widths
========================================  =========================================================
pass control                              ``active`` (1), ``position`` (14), ``pass_log2n`` (4),
                                          ``pass_window`` (13), ``input_tag`` (2), ``ctrl_read`` and
                                          ``ctrl_input`` (9)
``g_fft[s].butterfly``,                   token, ``position_a`` (table below), ``bypass_a`` (1),
``g_ifft[s].butterfly``                   ``bypass_leaving`` (1), ``shift_register`` (2, FFT stage 4
                                          only, fixed elsewhere), ``g_memory.delay_memory``
``g_fft[s].g_rotate.rotator``,            token (a chain of 1 for odd s, a timer with a 4-bit LFSR
``g_ifft[s].g_rotate.rotator``            for even s), ``position_next`` (15), ``runs_reg`` (1),
                                          ``lone_reg`` (1), and for even s ``g_twiddle.data_delay``
                                          and ``g_twiddle.side_delay`` (4-bit addresses)
``g_fft[s].g_bfp.bfp``, s = 4, 6, 8,      token (LFSR of 10, 8, 6 and 4 bits, a chain of 4 for
10, 12                                    s = 12), ``offset_1`` (13 - s), ``last_1`` (1), ``buffer``
``replica``                               token (4-bit LFSR), ``position_next`` (13), ``log2n_reg``
                                          (4), ``exponent_delay`` (4-bit addresses)
``align``                                 token (11-bit LFSR), ``offset_1`` (10), ``start_1`` (1),
                                          ``last_1`` (1), ``buffer`` (10-bit addresses)
========================================  =========================================================

======  ===========================================  ===========================================
Stage   FFT: token, ``position_a``, delay addresses  IFFT: token, ``position_a``, delay addresses
======  ===========================================  ===========================================
1       LFSR 13, 13, 12                              chain of 3, 1, none
2       LFSR 12, 12, 11                              LFSR 3, 2, none
3       LFSR 11, 11, 10                              LFSR 3, 3, none
4       LFSR 10, 10, 9                               LFSR 4, 4, 3
5       LFSR 9, 9, 8                                 LFSR 5, 5, 4
6       LFSR 8, 8, segments                          LFSR 6, 6, segments
7       LFSR 7, 7, segments                          LFSR 7, 7, segments
8       LFSR 6, 6, segments                          LFSR 8, 8, segments
9       LFSR 5, 5, 4                                 LFSR 9, 9, 8
10      LFSR 4, 4, 3                                 LFSR 10, 10, 9
11      LFSR 3, 3, none                              LFSR 11, 11, 10
12      chain of 4, 2, none                          LFSR 12, 12, 11
13      chain of 3, 1, none                          LFSR 13, 13, 12
======  ===========================================  ===========================================

Some flips fall outside this rule:

* A flip that adds or removes a first sample (``armed``, ``fire``, first of
  ``ctrl_out`` or of a chain word, or an LFSR that reaches the all-zero state and
  stops) adds a line or loses one. An added line leaves marked. A lost line never
  leaves the lanes, so nothing can carry its flag, and the mark falls on the pass
  before it. The lane testbench does not flip these bits, because the line count
  changes.
* The output registers of the unit (``ctrl_1``, ``ctrl_2``, ``bin``, ``line_log2n``,
  ``line_valid``, ``line_first``, ``line_last``) are not copied. The beam unit's check
  that every pass counts up from bin 0 without a gap sees a flip of ``bin`` and of most
  of the others.
* Registers that are formed anew in every cycle from checked state (the combine and
  rotate selects and their copies, twiddle exponents and indices, the replica address,
  ``ctrl_a``) spoil the samples of that cycle only, like the data path pipeline
  registers, and are not checked.
* A flip in the last four cycles of a line at IFFT stage 13 can mark the pass after
  its last bin has left, so the line leaves unflagged.

Twiddle tables
~~~~~~~~~~~~~~

Each table stores the first octant of its circle, one 36-bit word of cosine and sine
a point, and the rotators unfold the rest by symmetry. The tables of FFT stages 2
and 4 (8,192 and 2,048 points, 1,024 and 256 words) sit in block RAM with the
(43,36) code, three DP16KD each. The smaller tables are LUT ROM, part of the
configuration memory. Port 0 of a table serves FFT stage ``s`` and port 1 serves
IFFT stage ``14 - s``, for both lanes. Every read is corrected on the way out: a
single error is masked, and a double error sets ``FLAG_STORE_DOUBLE`` on both lanes'
lines of the pass whose sample used the word. Word 0 holds the unit twiddle
(65,536, 0), and the table gives it and the middle point of the octant from
constants, so no sample uses word 0. This matters for a bypassed stage, which
multiplies by the unit twiddle while its rotator ignores the uncorrectable flag,
because the stage does not run. Without the constant, a double error in the data
bits of word 0 of the 8,192-point table would spoil every 2,048-point line without
a flag.

A scrubber per block RAM table walks it through port 1 in the cycles whose read no
sample uses, which are the cycles in which the IFFT rotator's input is not valid.
The valid bit is delayed two cycles to line up with the rotator's exponent, so the
lanes' reads keep their timing exactly and compression never waits. The scrubber
holds one word at a time. It reads the word in a free slot, checks it five cycles
later in port 1's own decoder, and writes back a word with a single error, in a
data bit or a check bit, in a later free slot. A data bit error leaves the check
bits right and a check bit error is the syndrome itself, so the repaired word needs
no second encoder.

The scrubber takes one word every 6 cycles (1/6 word a cycle) while port 1 is free,
and a write-back costs 2 cycles more. A sweep therefore takes 6,144 cycles (61.4 us
at 100 MHz) for the 8,192-point table and 1,536 cycles (15.4 us) for the 2,048-point
table. The slowest case is four 8,192-point passes back to back. The IFFT stage
then reads for 8,192 of every 9,000 cycles over 3 x 9,000 + 8,192 = 35,192 cycles,
which leaves three gaps of 808 cycles, enough for 404 words. A sweep of the larger
table that starts with the first pass ends (1,024 - 404) x 6 = 3,720 cycles after
the last one, about 38,900 cycles (389 us) after it began. At the shortest start
spacing of 49,500 cycles the rest of the interval leaves at least 14,308 free
cycles, so every word is checked at least once an interval (500 us). In the lane
testbench a sweep of the 8,192-point table that overlapped four such passes took
30,714 cycles, and one of the 2,048-point table 17,916.

The scrubber is the only writer, so a scrub read and its write-back cannot be
overtaken by another write. An upset that lands between them is overwritten by the
repaired word. The ports can still meet on one word in one cycle:

===============================================  =============================================
In one cycle                                     Outcome
===============================================  =============================================
lane read on port 1 for a sample in use          the scrubber does not take the slot and waits
scrub write on port 1, lane read of the same     the write waits for a later free slot
word on port 0 for a sample in use
scrub write on port 1, lane read of the same     the write goes ahead and the read returns
word on port 0 for no sample                     undefined data, which nothing uses
scrub write on port 1, lane read of another      both go ahead
word on port 0
===============================================  =============================================

A DP16KD read that meets a write to its word on the other port returns undefined
data, which is why the write waits. The longest run of port 0 reads of one word is
2,048 cycles (word 0 in the first quarter of FFT stage 2 at 8,192 points, the lone
stage at 4,096 points, or a bypassed stage 2 at 2,048 points), so a write-back waits
at most that long beyond the free slots of port 1. Synthesis is told that such a
collision is undefined, because an old-data read on port 0 would need a second copy
of the table. In simulation the colliding read returns the word inverted, so a
sample in use that met a write would fail the lane testbench.

Each write-back counts one event in ``RAM_CORRECTED``. A double error cannot be
repaired and stays until the device is configured again. The scrubber counts it in
``RAM_UNCORRECTABLE`` when it finds it at an address other than the last one it
counted, so a lasting double error is counted once, and two in one table are
counted at every sweep. The lanes' reads count nothing. The twiddle events share
the processing domain's event lines with the replica store, the weight store and the
line buffers, so two events of one class in the same cycle count once. The interface
document, "SPI register port", lists what each memory counts.

Normalizer, weights and beam
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalizer forms ``v = round(m, E_norm - E)`` (a left shift when ``E`` is
larger) and saturates it to 24 bits (``NORM_WIDTH``), setting the saturation flag.
``E_norm`` is the waveform's normalization exponent from the index table. ``v`` has
8 fraction bits below the output LSB (``BEAM_FRAC``), so a single channel can reach
the full output scale before it saturates.

The weight of channel ``c`` at bin ``b`` is interpolated from breakpoints
``w[c][i]`` spaced ``2^P`` bins apart. With ``i = b >> P`` and ``f = b & (2^P - 1)``,
``w = round(w[i] * 2^P + (w[i+1] - w[i]) * f, P)`` per component, so a window of
``W`` bins needs ``((W - 1) >> P) + 2`` breakpoints. Weights are 18-bit with 16
fraction bits. The weighted sample is ``round(v * w, 16)``. The two lanes' weighted
samples of one bin are added, and the sum is added to the bin's line buffer word,
saturating at 25 bits (``BEAM_WIDTH``) and flagging. The first pass writes instead of
adding. Passes pair channels A and E, B and F, C and G, D and H on lanes 0 and 1. The
output sample is ``round(acc, 8)`` saturated to 16 bits.

The unit computes the same values in a cheaper form. The interpolated weight is
formed as ``round(w[i] * (2^P - f) + w[i+1] * f, P)``, which is the same sum. Both
shares are scaled by ``2^(15 - P)``, so the rounding point is bit 15 for every
spacing and the tie is found in the low 15 bits of the sum. The even and the odd
breakpoint banks each get the share of the breakpoint they hold, so ``w[i]`` and
``w[i+1]`` are not swapped when ``i`` is odd. The normalizer forms only the 25 low
bits of the shifted mantissa and finds saturation from the mantissa itself. With
``t = E - E_norm + 1``, the result saturates when ``t >= 1`` and ``m`` does not fit
in ``25 - t`` bits, or when ``t = 0`` and ``m = 2^24 - 1``, which rounds up past the
top. For example, ``E - E_norm = 2`` gives ``t = 3``, so ``m = 2^21`` saturates and
``m = 2^21 - 1`` does not.

Every weight read corrects a single error in any of the four banks, and a double
error sets ``FLAG_STORE_DOUBLE`` on the line. The interpolator reads a breakpoint for
up to 2^(P+1) consecutive bins, so for the upset counters the store reports a bank's
error only when the bank's previous read was clean or of another word. The bank
addresses are compared as the read is issued and the result follows the read down
its pipeline, one bit for the even banks and one for the odd, so a gap between bins
does not start a new run. For example, at P = 3 breakpoint 2 of channel A is read
for bins 8 to 23, and a single error in it counts once in RAM_CORRECTED whatever the
gaps between those bins.

Line words
~~~~~~~~~~

Every word that the beam unit sends to the framer is a 36-bit data word
``{2'b00, kind, word}``, where ``kind`` is 0 for a sample, 1 for a header word and 2
for a trailer word, and ``word`` is the 32-bit line word. It is encoded with the
(43,36) code of the interface document as it is written into the staging FIFO, so
the staging FIFO holds 43-bit code words. The output FIFO stores each code word with
its own even parity bit above it, 44 bits in all (bit 43 is the parity bit). Every
column of the code has odd weight, so every code word has even parity and the parity
bit of an undamaged word is 0. The 44 bits therefore form a (44,36) code that
corrects any single upset and detects any double one, the parity bit included.

The decoder at the head of the output FIFO forms the syndrome ``S`` of the 43 code
bits and checks the parity of all 44 bits:

==========================  ============  ========================  =========  =============
``S``                       Parity        Data                      Corrected  Uncorrectable
==========================  ============  ========================  =========  =============
zero                        even          as stored                 0          0
zero                        odd           as stored                 1          0
column ``j``                odd           bit ``j`` inverted        1          0
one check bit               odd           as stored                 1          0
any other value             odd           as stored                 0          1
nonzero                     even          bit ``j`` inverted when   0          1
                                          ``S`` is column ``j``
==========================  ============  ========================  =========  =============

Corrected and uncorrectable are ``word_corrected`` and ``word_uncorrectable`` of the
beam unit, valid with ``word_valid``. Both pass the output word side's register
slice, and the word side counts every word that the framer takes, a corrected one in
``RAM_CORRECTED`` and an uncorrectable one in ``RAM_UNCORRECTABLE``. Only the
uncorrectable flag reaches the framer itself. For a test from the output word clock
side this means:

* one bit flipped in any of the 44 bits of any stored word, including the parity
  bit, leaves every line bit-identical with the model, flags included,
  ``word_corrected`` is high for that word and RAM_CORRECTED counts one;
* two bits flipped in one stored word, whichever they are, give
  ``word_uncorrectable`` for that word, RAM_UNCORRECTABLE counts one, and the line
  that holds it carries the line double flag in its trailer, unless the word is a
  header word while the framer is out of step, when the line does not leave. The
  framer takes the word as described under "Upsets and error flags".

The parity bit is formed as a word enters the output FIFO, over the code word that
leaves the staging FIFO. An upset in a staged word is therefore covered by the parity
bit as well and is seen only in the syndrome. A single one leaves the data corrected
but gives a nonzero syndrome with even parity, so the word is reported uncorrectable
and the line is flagged although its samples are right. A double one is flagged the
same way. No upset in either FIFO can spoil a line without the flag.

Normalization exponent
~~~~~~~~~~~~~~~~~~~~~~

The host finds each waveform's ``E_norm`` as in "Realization of a Pulse Compression
Processor in Frequency Domain Based on FPGA", section 3.3, by simulating a full-scale
frame. It recovers the replica's time signal from the stored bins (the inverse FFT of
their conjugate), scales it so that its largest component is 2,047, rounds it to 12
bits and places it at the start of a window of ``W`` samples. It compresses that frame
bit-exactly and takes the line exponent ``E`` and the largest magnitude ``|m|`` of the
line. Then::

    E_norm = E - BEAM_FRAC + ceil(log2(8 |m| / (2^15 * 10^(-0.2/20))))

Eight such channels summed with unit weights then peak between 2^14 and 2^15 output
LSB, and at least 0.2 dB below full scale, which leaves room for receiver noise and
weight rounding. For example, a 2,193-sample chirp at 8,192 points with
``W = 6,000`` gives ``E_norm = 14`` and a beam peak of 18,085 LSB.

Quantization loss
~~~~~~~~~~~~~~~~~

Both chains take the same 12-bit samples, a full-scale linear chirp on all eight
channels plus receiver noise of 1 LSB rms per component. Quantization loss is measured
on the beam before the final 16-bit rounding, against an unrounded double-precision
beam at the same scale. The loss is 10 log10 of the ratio of the two peak signal to
noise ratios, where each chain's noise is the mean power, over the bins outside the
main lobe (more than one bin from the peak), of its beam minus the ideal noise-free
double-precision beam. The chirp has an amplitude of 2,047 and sweeps 0.8 of the
sample rate, and its echo lies inside the window with the phase on each channel that
the weights steer to, so the beam adds it coherently. The output
rounding to 16 bits is reported separately. The specification's limit is 0.5 dB, and
we keep 0.2 dB in hand, so the bit-exact chain must lose at most 0.3 dB in every case
of the sweep in ``python3 -m dbf_model.quantization``. The sweep covers each transform
length with its largest window (``W = min(N - L + 1, 6000)``, and 6,600 at 8,192 points
for the longer window), replica lengths up to the longest whose echo still fits the
window, and uniform, linearly tapered and random weight phases.

The word widths follow from that target, and the quantization report in
``runs/quantization`` gives the figures.

============================  =========  =============================================
Quantity                      Width      Set by
============================  =========  =============================================
FFT mantissa                  19 bits    18 bits lose up to 0.32 dB
FFT input fraction bits       3          twiddle rounding at the input LSB
Replica product shift         14         one more IFFT bit at no block RAM cost
IFFT stages                   21 to 25   bound arithmetic on the shift schedule
IFFT look-ahead block         1,024      9 of 12 aligners removed, worst loss 0.200 dB
Line buffer fraction bits     8          beam noise is 0.07 output LSB rms at 108 dB
Line buffer word              25 bits    16 + 1 + ``BEAM_FRAC``
============================  =========  =============================================

Block RAM
---------

The device has 208 DP16KD, and the design may use at most 166 of them (80 %), so
that every row of block RAM keeps free sites for the regions of the floorplan. The
table lists every memory that synthesis puts in block RAM, with one row for each
memory or for instances built alike. Need is the words and bits that this
specification asks of the memory, and Bound is the fewest blocks that could hold
them, ``ceil(words x bits / 18,432)``. Arrays gives what holds the memory in the
netlist, with the DP16KD width mode of each array. Read port says whether a port
reads through the block's own output register (OUTREG) or through a register in
the fabric, and Gap gives the reason wherever the blocks exceed the bound.

The table is generated by ``tools/bram_inventory.py`` from the netlist and the
memory list that ``make synth`` writes (``build/synth/dbf_top.json`` and
``memories.json``). With ``--check doc/specification.rst`` it fails when the table
below differs from the netlist. The table below is from ``make synth`` of 09559c2.

.. bram-inventory begin

=====================================  ============================  ===========  ==============================================  ======  =====  ==================  ========================================================
Instance                               Memory                        Need         Arrays (mode)                                   DP16KD  Bound  Read port           Gap
=====================================  ============================  ===========  ==============================================  ======  =====  ==================  ========================================================
compression_unit.g_fft[1].butterfly    FFT stage 1 delay             4,095 x 56   4096 x 56 (2/9)                                 13      13     B OUTREG
compression_unit.g_fft[2].butterfly    FFT stage 2 delay             2,047 x 60   2048 x 60 (9)                                   7       7      B OUTREG
compression_unit.g_fft[3].butterfly    FFT stage 3 delay             1,023 x 80   1024 x 80 (18)                                  5       5      B OUTREG
compression_unit.g_fft[4].butterfly    FFT stage 4 delay             510 x 80     512 x 80 (36)                                   3       3      B OUTREG
compression_unit.g_fft[4].g_bfp.bfp    FFT stage 4 sub-block buffer  512 x 80     512 x 80 (36)                                   3       3      B OUTREG
compression_unit.g_fft[5].butterfly    FFT stage 5 delay             255 x 80     256 x 80 (36)                                   3       2      B OUTREG            more than 72 bits take three 36-bit columns at any depth
compression_unit.align                 IFFT look-ahead buffer        1,024 x 98   1024 x 98 (18)                                  6       6      B OUTREG
compression_unit.g_ifft[9].butterfly   IFFT stage 9 delay            255 x 104    256 x 104 (36)                                  3       2      B OUTREG            more than 72 bits take three 36-bit columns at any depth
compression_unit.g_ifft[10].butterfly  IFFT stage 10 delay           510 x 104    512 x 104 (36)                                  3       3      B OUTREG
compression_unit.g_ifft[11].butterfly  IFFT stage 11 delay           1,019 x 104  1024 x 104 (18)                                 6       6      B OUTREG
compression_unit.g_ifft[12].butterfly  IFFT stage 12 delay           2,042 x 104  2048 x 104 (9)                                  12      12     B OUTREG
compression_unit.g_ifft[13].butterfly  IFFT stage 13 delay           4,090 x 104  4096 x 104 (9)                                  24      24     B OUTREG
compression_unit.g_twiddle[2].rom      twiddles of 8,192 points      1,024 x 43   1024 x 43 (18)                                  3       3      A fabric, B fabric
compression_unit.g_twiddle[4].rom      twiddles of 2,048 points      256 x 43     256 x 43 (18)                                   3       1      A fabric, B fabric  two read ports of at most 18 bits a block
corner.replicas                        replica store                 8,192 x 39   8192 x 3 (2), 8192 x 36 (9)                     18      18     A OUTREG, B OUTREG
corner.writer.capture[0..7].fifo       capture FIFO                  512 x 30     512 x 30 (36)                                   1 x 8   1      B fabric
corner.reader.reader[0..1].prefetch    prefetch FIFO                 2,048 x 30   2048 x 30 (9)                                   4 x 2   4      B fabric
beam.g_line[0..1].storage              line buffer                   6,600 x 57   3 x 2048 x 54 (9), 512 x 54 (36), 8192 x 3 (2)  22 x 2  21     B OUTREG            the 456 words above 6,144 take two 512 x 36 blocks
beam.weights.g_bank[0..3].ram          weight store bank             1,024 x 43   1024 x 43 (18)                                  3 x 4   3      A OUTREG, B OUTREG
=====================================  ============================  ===========  ==============================================  ======  =====  ==================  ========================================================

Total: 184 DP16KD of 208 (88.5 %).

.. bram-inventory end

Reaching 184
~~~~~~~~~~~~

The release netlist (461990f) used 206 blocks. The changes below brought that to
184 with no word width, protection, schedule or latency changed.

==============================================  ======  =====  ============================================
Memory                                          Before  After  Change
==============================================  ======  =====  ============================================
FFT stage 1 delay                               18      13     13 bits a component stored, word split
FFT stage 2 delay                               9       7      14 bits a component stored
FFT stage 6 delay and sub-block buffer,         9       0      LUT RAM, 520 TRELLIS_DPR16X4
IFFT stage 8 delay
Twiddles of 512 points                          2       0      LUT ROM
Replica store                                   20      18     36-bit and 3-bit arrays
Line buffers                                    46      44     54-bit banks and a 3-bit array
Total                                           206     184
==============================================  ======  =====  ============================================

FFT stages 1 and 2 only ever store a 12-bit sample, the sum or difference of two, or
such a difference turned by -j, all scaled by ``2^FFT_INPUT_FRAC``. Before that
scaling a stage 1 difference lies within ±4,095 and a stage 2 difference within
±8,191. These two delays therefore keep 13 and 14 bits of each 19-bit component and
drop the three zero bits below and the sign copies above, and the parity bits cover
what is stored. In simulation every stage stops the run when a stored value does not
come back unchanged. For example, stage 1 kept at 12 bits stops the lane testbench in
its ``n13_full`` case.

Yosys maps each array in one DP16KD mode. A 57-bit line buffer word took 7 columns
of 2K x 9 a bank, and the 39-bit replica word 20 blocks of 8K x 2, because both of
its ports read and a port that reads and writes is at most 18 bits wide. Each word is
now split into the bits that fill one mode and the few left over, which get an array
of their own (54 and 3, 36 and 3). ``registered_ram`` splits the 56-bit FFT stage 1
word in the same way, 54 bits in 2K x 9 and 2 in 8K x 2.

The 128-word delays held a tenth of the bits of their nine blocks. They are now
chains of single LUT RAM rows like the other delays of 17 to 127 words. The 512-point
twiddle table is LUT ROM, as the twiddle section intends, where yosys had turned it
into two blocks. nextpnr's packer (``nextpnr-ecp5 --pack-only``) counts 60,730 logic
cells (TRELLIS_COMB) for the netlist of 8205cda and 64,068 for 09559c2, 76.6 % of the
device's 83,640. Flip-flops went from 62,162 to 62,046, because the output registers
of the block RAMs replace fabric registers.

The lane, beam and corner turn testbenches and the short top-level cases
(``bash tb/top/run.sh short``, 110 checks) pass at 21bb305 and at 09559c2. The
smoke case of ``tb/netlist/run.sh`` passes on the netlist of 09559c2, whose DP16KD
cells run through the model of ``sim/prim``. ``make quantization`` still gives a
worst loss of 0.200 dB over its 1,040 cases, because the arithmetic is unchanged.
The four-state run (``make four-state``) was not repeated; its Icarus build is clean.

Output registers
~~~~~~~~~~~~~~~~

A DP16KD that reads without its output register gives its data 4.26 ns after the
clock in nextpnr's timing model, and 0.72 ns with the register. These figures come
from a test design of one block placed and routed by nextpnr 0.11.1 at 200 MHz. Yosys
never sets the output register, because its description of the ECP5 block RAM has no
such option, and a second read register written in the RTL stays in the fabric,
where the placer may move it away from the block. ``registered_ram`` (``rtl/common``)
therefore places the DP16KD cells of a one-clock simple dual-port memory itself, with
REGMODE OUTREG. When a memory spans several rows of blocks, the row is selected
after the registers. ``beam_ram`` sets the register on either port of the weight
store's 1K x 18 blocks, and ``replica_store`` on both ports of its 18 blocks, which
run on two clocks. In simulation all three are arrays read through two registers,
and ``tb/lane/run.sh`` checks ``registered_ram`` against an array through the DP16KD
model of ``sim/prim`` at every shape that the lane delays use.

==================================  ===============  =============================================
Memory                              Read register    Why
==================================  ===============  =============================================
lane delays, sub-block buffer,      OUTREG
look-ahead buffer
line buffers                        OUTREG           bank select after the registers
weight store                        OUTREG, both
twiddle tables                      fabric           their initial contents would have to be
                                                     written as INITVAL parameters of each
                                                     block, which is not done yet
replica store                       OUTREG, both     the row select of the 36-bit part follows
                                                     the registers, in front of the lane's check
                                                     and the scrubber's syndrome
capture and prefetch FIFOs          fabric           ``async_fifo`` has two clocks, which
                                                     ``registered_ram`` does not cover
==================================  ===============  =============================================

What remains
~~~~~~~~~~~~

The capture FIFOs move to LUT RAM beside their pins in the capture side's own
change, which frees eight blocks and leaves 176, ten above the budget. Of the
memories left, only three have a gap to their bound, and no mapping closes it at no
cost. These are the steps that remain, with what each would cost:

=========================================  =======  ===============================================
Step                                       DP16KD   Cost
=========================================  =======  ===============================================
FFT stage 5 and IFFT stage 9 delays        -6       690 TRELLIS_DPR16X4 as row chains, 4,085
(255 words) in LUT RAM                              logic cells and 2,736 flip-flops more
FFT stage 4 delay and sub-block buffer     -1       each port both writes and reads its own
in one set of blocks                                half, 18 bits a port, so the two stages share
                                                    blocks and placement
twiddles of 2,048 points in LUT RAM        -3       a copy for each read port, of which the
                                                    scrubber reaches only one
=========================================  =======  ===============================================

The first two give 169. The third would reach 166, but the copy that the scrubber
does not reach keeps a corrected upset until a second one makes it uncorrectable,
which is a weaker protection than the specification asks of a table that outlives a
pulse. The budget of 166 is therefore not met without a change of protection or
width, and 176 is the count with the capture FIFOs out. The first step was measured
on 09559c2 with ``BLOCK_ABOVE`` of ``lane_delay`` at 256, which was not committed.
``make synth`` then gave 178 DP16KD, and ``nextpnr-ecp5 --pack-only`` 68,153 logic
cells (81.5 %) and 64,782 flip-flops, which would leave the regions of the floorplan
little of the third they are meant to keep free.

Control unit
------------

The control unit decides when an interval starts and tells the SRAM and processing
domains about it. It also holds the register bank behind the SPI port and watches
the two forwarded clocks. Its top is ``control_unit``, which contains the SPI port,
the clock supervisor, three control copies with their voters, the schedule and every
clock crossing between them.

=====================  ==========  ========================================================
Module                 Clock       Job
=====================  ==========  ========================================================
``spi_port``           control     SPI slave, frames to register reads and writes
``register_bank``      control     writable registers, library window and LIBRARY_STATUS
``start_accept``       control     header majority rule, interval descriptor
``control_copy``       control     one copy of all control state, the two modules above and
                                   the synchronizers of the copy's level inputs
``control_tmr``        control     three copies, voters, register read decoder
``clock_supervisor``   control     side clock loss, capture reset hold on return
``schedule``           processing  timebase, start-of-header stamps, pass starts, departure
``event_crossing``     three       upset event counts into the control domain
=====================  ==========  ========================================================

Start of an interval
~~~~~~~~~~~~~~~~~~~~

Every lane delivers two events for an interval: its start-of-header stamp, taken in
the processing domain from the lane's ``soh_toggle``, and about 250 ns later its
header with the CRC result. A stamp clears the lane's header, so a header always
pairs with the stamp of its own start of header. Headers enter the copies one byte
a cycle, one header every ten cycles, lowest lane first, and the others wait in
their crossings (see the turning slots below). The first header opens a collection
window, which closes when every counted lane has delivered or after 20 us
(``COLLECT_CYCLES``). The start is accepted when the largest set of
lanes that passed the CRC and carry identical header bytes meets three rules:

* the set has at least four lanes,
* the set is more than half of the lanes that passed the CRC, and
* its start is at least ``MIN_START_SPACING`` (49,500 processing cycles) after the
  previous accepted start, or no start has been accepted since the timebase began,
  or the last one was accepted more than 32,767 control cycles (596 us) ago.

A lane counts while it is trained and its side is neither lost nor held in reset.
The count is registered, so it follows the supervisor one control cycle late, and
each arriving header byte is registered once more before the copies. Headers that
arrive while the decision runs (26 to 35 cycles, table below) are discarded, and so
are all lane headers once the decision is made. A late header therefore opens a window
of its own, which the spacing rule rejects.

We do not keep a header per lane. A good header is filed in the slot that already
holds the same bytes, or in the first free one of four, and the lane keeps only the
slot number. A set that outnumbers the other good lanes meets at most three other
distinct headers before its own arrives, so it always finds a slot. A lane whose
good header finds all four slots taken agrees with no one. That can happen only
when some lane delivers two different good headers in one window, and only then can
the outcome differ from a compare of every lane with every other.

The decision then runs in steps of one control cycle, so no step holds more than
one compare or one 17-bit addition:

=============  =======  ==============================================================
Phase          Cycles   Work
=============  =======  ==============================================================
``EVALUATE``   5        members of slot c found in step c, weighed in step c + 1,
                        step 0 in the cycle after the collection test, which
                        still reads ``COLLECT``
``SEARCH``     8        the lane in ``stamps[0]`` against the earliest stamp of its side
``SETTLE``     1        start from the two earliest stamps and the side offset
``SPACING``    1        start minus the last start against ``MIN_START_SPACING``
``DECIDE``     1 to 10  majority and spacing verdict, lane disagreement flag, held
                        until the slots turn back to byte 0
``COMMIT``     10       chosen slot copied into the descriptor a byte a cycle, then
                        the full start, offset, half, lane records cleared
=============  =======  ==============================================================

If a lane leaves the set between ``SEARCH`` and ``DECIDE`` (a new stamp, a lost
side or a processing reset), ``DECIDE`` sends the walk back to ``SEARCH`` with the
smaller set, so the start always belongs to the set that is accepted. A processing
reset seen in ``DECIDE`` or ``COMMIT`` cancels the acceptance. ``COMMIT`` holds both
valid bits low while it rewrites the descriptor, so a descriptor that was still not
taken when the next one is accepted is dropped, as it was overwritten before.

For example, a bit error that makes a start of header on lane 2 in the gap opens a
window with one header, whose CRC fails. Nothing is accepted, and the real start
500 us later goes through. If the false header had a good CRC it would still be one
lane against the four needed.

Each header slot is a ring of ten bytes that moves by one byte every cycle, so when
the copies' turn counter (``rotation``) reads r, byte r of every slot is in the
slot's low byte. Byte 0 is the reserved byte and byte 9 the top byte of the pulse
count. In a copy a slot bit then loads the voted value of the bit eight places up,
which needs no logic, whereas a slot that held still would need a hold multiplexer
on every bit. The header feeder in ``control_unit`` picks the lowest waiting lane in
the cycle before byte 0 comes round and sends its header one byte a cycle, the lane
and its flags held in the copies and the byte in the feed registers, so the
copies compare byte r with the low byte of every used slot while the first free slot
takes the byte in at the top. At byte 9 the header is filed in the slot whose ten
bytes all matched, or in the free slot, which counts as used from then on. The
feeder acknowledges the lane's crossing with byte 9, which the crossing holds until
then. With all eight lanes waiting, lane 0 is compared in the first turn and lane 7
is filed 80 cycles (1.5 us) later, well inside the 20 us window.

The lane stamps turn in the same way, one lane a cycle (``stamp_turn``), and a
lane's stamp crossing is acknowledged only while that lane is at the front. The
stamp of the next turn is chosen one cycle ahead, outside the copies, and registered
in the three feed registers, which the copies take in the next cycle, when their
voted turn has reached that lane. The voted turn thus feeds the eight-way choice of
stamps, but only the feed registers beside it lie behind it. A stamp therefore waits at most eight cycles and lands about 13
cycles (0.2 us) after its
start of header, while the earliest its header can be filed is about 27 cycles
after it, so a stamp is always in place before the header that pairs with it.
``SEARCH`` reads ``stamps[0]`` for eight cycles and so sees every lane once,
whatever the turn is when it begins.

The copies keep only the low 17 bits of each stamp (``SHORT_STAMP_BITS``), which
wrap every 131,072 processing cycles (1.31 ms). That is enough for every interval
they measure. The stamps of one set lie within the 20 us collection window, the side
offset is a fraction of it, and a start is compared with the last one only while
the last was accepted less than 596 us ago, which keeps the difference below 0.65 ms.
The descriptor still carries the full 32-bit start stamp, which the schedule and the
staging sequencer compare with the timebase. The schedule therefore sends the upper
17 bits of the timebase (``EPOCH_BITS``, bits 31 to 15) once for every start of header,
and the copies keep the latest. Those bits were taken within a few microseconds of
the start, so bits 16 and 15 of the two values differ by at most one step, and
``COMMIT`` takes the upper bits of the start from the epoch, one below it when the
epoch has just passed a multiple of 2\ :sup:`17` (epoch bits 16 and 15 at 0, the
start's at 3) and one above it in the reverse case. For example, a start stamped at
``0x0005_FFFC`` with the latest epoch taken at ``0x0006_0006`` has the short stamp
``0x1FFFC`` and the epoch ``0x0000C``, and ``COMMIT`` rebuilds ``0x0005_FFFC``.

The start is the earliest stamp of the agreeing set. While both sides agree we
keep the offset ``left - right`` between their earliest stamps. When only one side
agrees, its earliest stamp is corrected by that offset wherever the other side was
the earlier, so the start of an interval does not move when the leading side is
lost. The descriptor (``interval_t``) then carries the header fields, the start
stamp, the SRAM half (alternating from one accepted interval to the next, see
"Resets" for the first one after a control reset), the agreeing lanes as
``channel_live`` and these flags:

=======================  ==============================================================
Flag                     Set when
=======================  ==============================================================
``FLAG_LEFT_LOST``       no lane of A-D is in the agreeing set
``FLAG_RIGHT_LOST``      no lane of E-H is in the agreeing set
``FLAG_LANE_DISAGREE``   a counted lane delivered a header but is not in the set
``FLAG_HEADER_INVALID``  W is 0 or above 6,600, ``W > N``, or log2 N is not 11, 12 or 13
=======================  ==============================================================

``FLAG_HEADER_INVALID`` is worked out while ``COMMIT`` is at rotations 3 and 6.
Rotation 3 copies the log2 N byte and checks it, and rotation 5 copies the upper
window byte and keeps a window above 8,191 as 8,191. At rotation 6 the registered
window is compared with 0, with 6,600 and with the ``N = 2^log2 N`` of rotation 3
(as ``(W - 1) >> log2 N``). A window kept as 8,191 fails the 6,600 limit, so the
flag is the same as for the whole window, and nothing reads the descriptor before
rotation 9 sets the valid bits. The stager adds the faults of
the index entries (see "Modes and valid bins"). The replica and weight fields stay
zero, because the staging unit in the SRAM domain fills them from the index tables.
The descriptor goes to the SRAM domain and, through a handshake, to the schedule.

Schedule
~~~~~~~~

The schedule counts processing cycles in a free-running 32-bit timebase that wraps
every 42.9 s. A start of header sends the low 17 bits of the timebase as the lane's
stamp and the upper 17 bits as the epoch, each through its own crossing. It keeps two interval slots, one for each SRAM half, because
interval ``k + 2`` starts at least 99,000 cycles after interval ``k``, later than
its departure at 95,000. From the start stamp it fires the pass starts at
``START_COMPRESS + p x PASS_SPACING`` (42,500, 51,500, 60,500, 69,500) and the
departure at ``START_DEPART`` (95,000). The ``pass_start`` and ``depart`` pulses
come one cycle after the timebase reaches the event, and their interval travels
with them. Each slot keeps its start stamp, takes its age as the timebase minus
that stamp, and registers that age one cycle ahead and its compares against the
five offsets two cycles ahead, so the subtraction and the compares each have a cycle
of their own. A slot that was never loaded holds stamp 0. Every offset is
below 2\ :sup:`17`, so only the low 17 bits of the age are compared and any higher
bit counts as past. The chosen event is
registered one cycle ahead, and only that register enables the 192-bit pass or
departure interval, so no compare and no wide enable share a cycle at 100 MHz. A slot
loads one cycle after the descriptor crossing offers it and can fire from the
third cycle after that. A descriptor that arrives
after one of its event times therefore fires that event a few cycles after it lands,
and two due events leave one cycle apart, slot 0 first.

Side clocks
~~~~~~~~~~~

Each side's word clock toggles ``activity_toggle`` every 16 cycles. The supervisor
calls a side lost after 64 control cycles (1.16 us) without a change, and holds the
side's capture reset while it is lost and until its clock has run without a gap
for 5,500 cycles (100 us). The side's lanes then train on the next training
pattern and count from the first header they deliver, which is the first interval
start they see whole. The ``clock_loss`` case of the top-level testbench stops
the right side's clock for 1,650 us (3.3 intervals), again 100 us in the next
interval with a second stop 20 us after that return, and then 2 us into the
following training pattern, while the lanes search. Each return is followed by a
line that carries all four lanes again within two interval starts, against the
ten allowed. The ``clock_loss_left`` case makes the same stops on the left side,
which leads, so the starts of its lines without that side come from the side offset.

SPI port
~~~~~~~~

The port samples SCLK, CS# and MOSI through equal two-flop synchronizers at 55 MHz,
so the specification's 4 MHz SCLK leaves seven control cycles a bit. MISO changes
about three control cycles after a falling SCLK edge, 55 ns, which leaves 70 ns of
the half period for the board and the host's setup. CS# must fall at least 100 ns
before the first rising SCLK edge. After a control reset the port takes no frame
until it has seen CS# high.

The register bank holds one library request at a time and raises it for exactly one
cycle. If the SRAM side is not ready in that cycle, the request is dropped and
LIBRARY_STATUS bit 3 is set. LIBRARY_ADDRESS steps on when a write request is taken.
The SRAM side refuses a request below the library region (0x10000) and sends nothing
back, so the register bank sets bit 4 by the same rule when it sees such a request
taken. A read that the SRAM side has taken is pending until its word comes back. If
the SRAM domain is seen in reset while a read is pending, the read is lost and bit 5
is set, and a word that crosses back after that is not loaded.

A write that the SRAM side has taken is pending until the arbiter issues it. The
arbiter toggles a level with every host write that it issues, and each copy
synchronizes it. A write still pending when the SRAM domain comes out of reset was
dropped there, so bit 3 is set, and LIBRARY_ADDRESS has already stepped on past it.
That reset ends at least one SRAM cycle after the last command that it lets through,
and the bank decides one control cycle after it sees the end, so a write issued just
before the reset is never reported as dropped. A strobe of LIBRARY_DATA_HIGH or
LIBRARY_READ while a write is pending or while the SRAM domain is seen in reset raises
no request and sets bit 3.

Each copy sees the SRAM domain in reset through a two-flop synchronizer of its own,
set asynchronously by ``sram_down``, which rises with any cause of the SRAM reset and
falls when that reset ends, whether or not the SRAM clock runs (Clock and reset
plan, "Resets"). The library and descriptor crossings gate their control side with a
synchronizer of the same level. Bits 3, 4 and 5 stay set until LIBRARY_STATUS is
written, and a refused or lost read leaves the read-back registers as they were.
A read request carries the address alone, and the SRAM side answers it with the
checked word, its syndrome and its corrected and uncorrectable bits, which cross
back and are loaded together into the read-back registers.

A read decodes the voted register state in the cycle after the port's read strobe,
when the port loads its shift register. The decoder holds no state, so one instance
outside the copies serves all three. The six upset counters and the read-back word
are held once in ``control_unit`` (``host_status_t``), beside the event crossings
and the response input that feed them. Every LIBRARY_STATUS bit and the pending read
are part of the register bank's state in the copies, and so are SCRUB_ADDRESS and
SCRUB_PASSES. The SRAM scrubber's next read and pass count reach the copies whole
through a request/acknowledge crossing that sends them again as soon as the last
transfer has been taken, and every copy loads each transfer as it arrives, as it
loads a library read-back. A flush of the crossing by either reset therefore only
delays the next value.

Triplication
~~~~~~~~~~~~

All state of a copy sits in ``control_copy``, as two packed state vectors
(``bank_state_t`` and ``accept_state_t``), together with the copy's own synchronizers
of the level inputs from other domains. Each copy computes its next state from
the voted vectors, so three instances with a bitwise majority on each vector mask
and repair a single upset (``control_tmr``, described under "Triplicated control"
below). The SPI port, the supervisor, the schedule, the crossings, the upset
counters, the read-back word and the register read decoder stay single.

Clock crossings
~~~~~~~~~~~~~~~

==============================  ===================  ===================  ============================================
Signal                          From                 To                   Synchronizer
==============================  ===================  ===================  ============================================
SPI SCLK, CS#, MOSI             pins                 control              two-flop, each
``activity_toggle`` (2)         side word clock      control              two-flop
``trained`` (8)                 side word clock      control              two-flop in each copy, voted
header and CRC result (8)       side word clock      control              request/acknowledge on held data
``soh_toggle`` (8)              side word clock      processing           two-flop, toggle edge
start-of-header stamp (8)       processing           control              request/acknowledge on held data
stamp epoch                     processing           control              request/acknowledge on held data
timebase restart flag           processing           control              two-flop in each copy, voted
interval descriptor             control              processing           request/acknowledge on held data
SRAM upset counts               SRAM                 control              request/acknowledge on held data
scrubber progress (52 bits)     SRAM                 control              request/acknowledge on held data,
                                                                          loaded into each copy
library read-back word          SRAM                 control              request/acknowledge on held data
SRAM reset                      SRAM                 control              two-flop in each copy, voted,
                                                                          asynchronous assertion
schedule slot busy (2)          processing           control              two-flop in each copy, voted
processing upset counts         processing           control              request/acknowledge on held data
output upset counts             output word          control              request/acknowledge on held data
``side_reset_request`` (2)      control              side word clock      asynchronous assertion, released by the
                                                                          top level's reset synchronizer
``soft_reset``                  control              capture, SRAM,       asynchronous assertion, released by each
                                                     processing, output   domain's reset synchronizer
==============================  ===================  ===================  ============================================

The descriptor and the library window reach the SRAM domain through the
request/acknowledge crossings inside ``corner_turn``.

Resets
~~~~~~

No port accepts a transfer while the logic behind it is in reset. The SPI port
ignores frames while the control domain is in reset and until CS# has been high
after it. A request/acknowledge crossing is not ready while either side is in
reset. The schedule takes no descriptor in reset, and a lane does not count while
its side is held in reset.

A reset of the control domain alone drops an SPI frame in progress and returns
every register to its reset value, which clears the library address, the counters
and the status bits. Start acceptance forgets the lane records, the last start and
the side offset, and its half starts at 0 again. The supervisor calls both sides lost
and holds both capture resets for 100 us of clean clock, so all lanes retrain, and
the first interval they see whole is the first one accepted. The crossings to other
domains are flushed on both sides, so a descriptor or library request in flight is
lost. The schedule keeps firing the intervals it already holds.

Because the schedule outlives a control reset, the copies learn from it which SRAM
halves are still in use. The schedule marks a slot busy from the load of its
descriptor to its departure, and each copy synchronizes the two busy bits on its own. An accepted interval takes the copies' half, unless that half's slot
is busy and the other is idle, in which case it takes the other. In normal operation
the interval two before has departed at least 4,000 cycles before the next start
(95,000 against 99,000 cycles), so the rule never changes the alternation. After a
control reset the copies' half is 0, and if the interval in flight holds half 0, the
next one takes half 1. A slot stays busy after the lanes have read its half (78,500
cycles), so the rule errs on the safe side. Both slots can be busy only when starts
come closer than the spacing rule allows, and the copies then keep their own half.

For example, in the ``resets`` case of the top-level testbench a control reset comes
200 us into an interval on half 0, and the next interval, 500 us later, takes half
1 while the first still has two passes and its departure to come. Without the rule
the next interval took half 0 and its descriptor replaced the interval in flight in
slot 0 of the schedule, so that interval's line never left and the two lines after
the reset differed from the model.

A reset of the processing domain's schedule alone restarts the timebase at zero and
clears both slots, so the pass starts and departures of the intervals in flight are
not fired, and stamps not yet sent are dropped. The control domain sees the reset
through its synchronizer. It forgets the last start, the side offset and the lane
headers, and drops a descriptor that the schedule has not yet taken, so no stamp of
the old timebase reaches the new one. The next start whose lanes agree is accepted
without a spacing check.

Verification
~~~~~~~~~~~~

``tb/control/run.sh`` runs the pin checker tests, lints the unit with Verilator and
yosys, and runs ``tb_control_unit`` in Verilator on each scenario twice, once on good
input, where it must pass, and once with a planted bad input, where it must fail.

====================  ============================================================  ============================================
Scenario              Good input, must pass                                         Bad input, must fail
====================  ============================================================  ============================================
``drift``             six starts 500 us apart, processing clock 20 ppm slow and     starts 494 us apart
                      fast, all accepted, starts 50,000 +- 2 cycles apart, every
                      pass and departure at its offset
``false_soh``         false starts of header on lane 2 (bad CRC) and on lane 5      four lanes agree on a false header and the
                      (good CRC, 4 us before a start), only the four real starts    real start comes 34 us later
                      accepted, their stamps unchanged
``wrap``              a start whose lanes straddle a wrap of the 17-bit stamps,     the start on the wrap comes 494 us after
                      500 us after the previous one, and a third 1.61 ms later,     the previous one
                      all accepted with their full start stamps, every pass and
                      departure at its offset
``side_loss``         right side leading by 400 ns stops 100 ns into a header,      a left lane misses the same header, three
                      the start is accepted with A-D live and the right-lost        agree
                      flag, spacing unchanged, side back within one interval
``header_faults``     fifteen headers 500 us apart: W = N and N + 1 at 2,048 and    W = 2,049 at 2,048 points sent as 2,048
                      4,096 points, 6,600 and 6,601, W = 0, log2 N of 10, 14, 16
                      and 27 and W = 8,197, with valid ones between, each with
                      the header-invalid flag, the window (8,191 for 8,197) and
                      the whole log2 N byte that the descriptor must carry
``spi``               identification, library address and data read back,           SCLK at 20 MHz
                      a library write with its address step, a frame cut short,
                      SCRUB_ADDRESS and SCRUB_PASSES across their crossing, at
                      0xFFFFF with 0xFFFFFFFF passes and as both wrap to 0x10000
                      and 0, a dropped library write, SRAM events counted and
                      cleared,
                      three output FIFO doubles in consecutive output cycles
                      added to a processing one in RAM_UNCORRECTABLE, two
                      output FIFO singles added to a processing one in
                      RAM_CORRECTED, two flagged lines, an upset in one copy
                      counted in VOTER_REPAIRS and cleared
``library``           LIBRARY_READ of a clean word, of the same word right after    the SRAM side answers from the next
                      a write to it, of a data bit, a check bit and a double        address
                      error, with the status bits and the address left alone, and
                      a read strobe while the previous read is pending, dropped
                      with bit 3 until LIBRARY_STATUS is written
``library_status``    a read and a write below the library, each refused with       the requests go to 0x10000 and the SRAM
                      bit 4, a read overtaken by an SRAM reset, lost with bit 5,    reset comes after the word is back
                      the read-back word kept by both and each bit held until
                      LIBRARY_STATUS is written
``reset_half``        a control reset 200 us into an interval on half 0, the next   the copies do not see the schedule's
                      interval on half 1 and the one after on half 0, every pass    busy slots
                      and departure of all three at its offset
``resets``            control reset in an SPI frame, a frame right after it,        none
                      processing reset in mid-interval, later starts accepted
====================  ============================================================  ============================================

Not covered yet: a reset of the SRAM domain alone beyond the library window, an
access in the very first cycle after each reset, the processing-domain event
crossing, the schedule against a descriptor that arrives late, a window in which all
four header slots fill, and a lane that leaves the agreeing set between ``SEARCH``
and ``DECIDE``. Triplication is checked by the upset injection of the triplicated
control.

Triplicated control
-------------------

The control state that the specification protects is held three times. Each
``control_copy`` holds the register bank and the start acceptance as the packed
vectors ``bank_state_t`` (161 bits) and ``accept_state_t`` (819 bits), and it
synchronizes the level inputs from other clock domains with 13 two-flop
synchronizers of its own (``synced_t``), so a copy has exactly 1,006 flip-flops.
``control_tmr`` instantiates three copies, a voter on each of the three vectors, the
three feed registers with their voter, and the parity voter of the repair count. Every copy computes its next state from the
voted vectors, so an upset in one copy is outvoted in the cycle it happens and
overwritten with the majority value at the next clock edge. Nothing else is needed
to repair a copy. A synchronizer repairs itself, because it samples its input again
every cycle.

The upset counters and the library read-back word were held once from the start.
They took 257 bits of each copy, and when they left, the three register banks with
their voter fell from 2,122 LUT4 and 336 CCU2C to 494 LUT4 and 30 CCU2C.

Flip-flops held once
~~~~~~~~~~~~~~~~~~~~

We went through every flip-flop on the control clock that is not in a copy and asked
whether one upset in it can change a beam line, its departure, or a register value
that the host must see. Those that feed the copies' decisions or report a library
request are now triplicated, 83 flip-flops for each copy, 57 of them in the copy and
26 in its feed register:

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Flip-flops
     - Bits
     - What one upset did while they were held once
   * - slot-busy synchronizers
     - 4
     - After a control reset with an interval in flight, an upset that clears the busy
       bit of the half in flight at the next commit gives the new interval that half,
       so the line in flight is lost (the ``reset_half`` bad input of
       ``tb/control``). With no control reset the flip changes nothing, because at
       most one of the two bits is set.
   * - trained synchronizers and the lane count register (``counted``)
     - 16 and 8
     - The lane counts as untrained for a cycle, which clears its header, so a lane
       that agreed drops out of the interval's live mask.
   * - timebase restart synchronizer
     - 2
     - The copies forget the last start, the side offset and the lane headers, and
       drop a descriptor that the schedule has not taken yet, so that line is lost.
   * - SRAM reset synchronizer
     - 2
     - A pending library read is marked lost (LIBRARY_STATUS bit 5) although its
       word comes back.
   * - header feeder's lane, busy, active and CRC bits
     - 6, now 12
     - A wrong lane files a header in the wrong lane, so a lane disagrees and is
       flagged, or misses the interval. The copies hold the lane one-hot, with a flag
       that says whether it counts, so that filing a header needs no lane
       multiplexer behind the accept voter.
   * - header byte and offered lane stamp (valid and 17 stamp bits), now the feed
       registers
     - 26
     - A wrong byte files a header in the wrong slot, and a lost or changed lane
       stamp can move the interval start and with it the departure.
   * - LIBRARY_STATUS bits 1, 2, 4, 5, 15-8 and the pending read
     - 13
     - A set refused or lost flag is cleared, so a library request that did not
       happen looks done, or a false flag or read-back status is reported.
       Bit 3 (dropped) was already in the copies.

The header byte and the offered lane stamp load anew every cycle, so they need no
feedback to recover. Each copy has one such register (``feed_t``), reset with the
copy, beside the feeder's multiplexers in ``control_tmr``, and ``feed_voter`` votes
the three into the copies. We first put them in the copies' state, where the 80-way
byte multiplexer behind the accept voter and the route on to all three copy regions
took 16.9 ns, 59.4 MHz against 73.3 on seed 1 (``tb/tmr/place.sh 1``). The feed
voter also compares its inputs, so an upset in a feed register counts in
VOTER_REPAIRS. The three registers sit together and not in their copies' regions,
so a particle that upsets two of them in the same cycle is not masked.

The offered turn register of the stamp offer went, because its value always equals
the voted stamp turn once the copies and the offer share their resets. Fields added
to the state vectors sit on top, so the bit numbers of the drawn top-level control
upsets keep their fields. The change costs 313 LUT4 and 174 flip-flops in all, as
``tb/tmr/run.sh`` synthesizes the unit (kept copies and voters,
``synth_ecp5 -nowidelut``, 3d8757b before and e936c25 after):

===================================  =====================  ===========  =====================
``control_unit``                     LUT4, before / after   CCU2C        FF, before / after
===================================  =====================  ===========  =====================
copies, voters and feed registers    4,491 / 4,840          177 / 177    2,646 / 2,895
logic held once                      1,922 / 1,886          204 / 204    2,440 / 2,365
whole unit                           6,413 / 6,726          381 / 381    5,086 / 5,260
===================================  =====================  ===========  =====================

The copies, voters and feed registers stay inside the 5,400 LUTs of the
specification's unit table, at 5,194 LUT4 equivalents with two for each CCU2C. The
logic held once lost the registers that moved and gained the pending flags of the
three event crossings (see "Timing").

What stays single is the following, 633 flip-flops on the control clock in
``control_unit`` (``synth_ecp5`` of 3ad0065 in ``tb/tmr/run.sh``) and a few in
``corner_turn`` and ``clock_reset``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Flip-flops
     - Count
     - One upset
   * - upset counters
     - 192
     - One count is off by a power of two until it is cleared.
   * - library read-back word
     - 64
     - The word read back differs, so the host's check of a library word fails and
       the host writes the word again.
   * - repair flags (``differ_seen``, ``differ_last``)
     - 2
     - VOTER_REPAIRS counts one repair too many or too few.
   * - SPI port
     - 138
     - One frame is garbled. A write strobe raised outside a frame repeats the last
       frame's address and data as a write, which can write a library word at the
       next address, request a soft reset or clear a counter.
   * - clock supervisor
     - 46
     - A side is called lost, so its capture is reset and retrains for 100 us, and one
       or two lines lose that side's channels with the side flag.
   * - crossings on the control clock (header, stamp, epoch, event and scrubber
       crossings' destination side, the descriptor crossing's source side with its 114 held
       bits, and in ``corner_turn`` the source side of the descriptor and library
       request crossings, the read-back crossing's destination side and
       ``host_busy_sync``)
     - 191, and about 210 in ``corner_turn`` (counted from the RTL)
     - A header or lane stamp is offered twice or lost, an event count is lost, a
       library request is dropped (bit 3), the scrubber's progress is loaded from a
       word in change and reads wrong until the next transfer, or a descriptor bit
       changes in the few cycles before the schedule loads it, which spoils or moves
       one line.
   * - ``control_reset`` synchronizer in ``clock_reset``
     - 3
     - Every flip-flop above is reset: both sides are called lost and retrain for
       100 us, the counters clear and the crossings flush.

The upset counters and the read-back word only report to the host. The requirements
ask that double-bit RAM errors be reported. A double that reaches a line is flagged
in that line's trailer, which is output and protected like the line, and every
double also counts in SRAM_UNCORRECTABLE or RAM_UNCORRECTABLE. One upset in such a
counter can add a false count or make the count fall, which no event can do, but it
can hide a double only after the double has happened, and that makes two faults. The
read-back word is how the host checks a library word that it wrote. One upset makes
a good word read wrong, and a wrong word can read right only if the SRAM word is
wrong in the same bit as well. The LIBRARY_STATUS bits differ, because a dropped,
refused or lost request is normal operation and not a fault, so one upset that clears
its flag hides it. They therefore moved into the copies.

The requirements' unit table holds the clock supervision and the SPI port once, and
the rest of the list has not been triplicated either, so a single upset in the last
four rows can change the output (known issues). The SPI port would take three
instances and a voter on its 67 output bits. The crossings would need the toggles
and held words of their control-clock side in the copies. Voting the three copy
reset synchronizers would replace the ``control_reset`` synchronizer. The schedule
runs on the processing clock and is not in the list. An upset in its slots can move
or drop the events of one interval.

Each copy has its own reset, ``control_copy_reset[k]``, from its own synchronizer in
``clock_reset``. An upset in one synchronizer resets its copy for a cycle or two,
which the voters mask like any other upset of that copy. ``control_unit`` therefore
has the input ``control_copy_reset[2:0]`` beside ``control_reset``, which still resets
the single logic. The three synchronizers and the one of ``control_reset`` have the
same clock and input, so synthesis merges all four into one unless the copy
synchronizers are kept hierarchy as well. ``clock_reset`` synthesizes to 12 flip-flops
as written and to 21 with ``(* keep_hierarchy *)`` on those instances and
``read_slang --keep-hierarchy``.

Voters
~~~~~~

A voter is a bitwise majority ``(a & b) | (b & c) | (a & c)``, one LUT4 per bit.

================  ======  ===================================================
Voter             Bits    Feeds
================  ======  ===================================================
``bank_voter``    161     ``bank_voted`` into all three copies and the outputs
``accept_voter``  819     ``accept_voted`` into all three copies and the outputs
``sync_voter``    13      ``synced_voted`` into all three copies and the lane
                          status of the STATUS register
``feed_voter``    26      the header byte and lane stamp into all three copies,
                          and its difference flag, for the repair count
``parity_voter``  1       only its difference flag, for the repair count
================  ======  ===================================================

Every output of the control is a bit of the voted state or of the voted
synchronizers: ``soft_reset``, the library request with its address and data,
``header_seen``, the accepted interval (``accepted_t`` and ``log2n_upper``, the 114
descriptor bits that start acceptance fills), its two valid bits, the two turn counters
(``header_rotation`` and ``stamp_turn``) that pace the header feeder and the stamp
crossings, the header lane and busy bit and the voted stamp valid bit that
acknowledge the crossings, and the trained bits. A copy therefore has no output of its own to vote,
apart from the parity of its state for the repair count below. ``host_response_ready`` is constant. The outputs go straight to their users without another register.
``control_tmr`` widens the accepted interval to ``interval_t`` with the replica and
weight fields at zero. The descriptor and the library request enter
request/acknowledge crossings whose source registers load them only while valid is
asserted. SPI reads decode ``bank_voted`` in ``control_tmr``, outside the copies,
because the decoder holds no state. A voted output register would be a single
unprotected copy of every output bit, so we left it out. Note that ``soft_reset``
leaves the domain as an asynchronous reset assertion straight from a voter LUT,
because the bank registers it beside the count. A single upset does not change that
LUT's output, but the path has no glitch filter.

Repair count
~~~~~~~~~~~~

Between upsets the three copies hold the same state, because each loads the same
voted next state. An upset makes one copy differ only until the next clock edge, so
the repair count has to look at every copy bit in every cycle. A scan of the voted
bits a group at a time would see an upset only if it happened to be on that group in
that cycle, and its multiplexer over the 2,646 copy bits would take about 1,300 LUT4,
more than a full check. Each copy therefore forms the parity of its own 967 state
bits (``parity``, an XOR tree of about one LUT4 per three bits), and a one-bit voter,
``parity_voter``, compares the three parities. A single upset flips the parity of its
own copy only, so it is always seen. Two upsets in one copy in the same cycle can
cancel.

We first put the parity trees inside the two state voters. That design passed the
injection and netlist checks, but out of context with the regions router2 still had
about 1,800 overused wires after 16 iterations and was stopped, because every copy
bit then went to two places in the voter band. In the copy the tree reads flip-flops
of its own region, which has room, and only one bit a copy reaches the voter band.
The parity output is voted like every other copy output, so the netlist check still
finds every copy output feeding voters only.

``copies_differ`` from ``control_tmr`` is the OR of the flags of ``parity_voter``
and ``feed_voter`` and of a compare of the three copy resets, so a copy reset by an upset in its synchronizer is
seen in the cycle of the reset. Such a copy then differs for a second cycle through
its cleared state, so ``control_unit`` registers the flag and counts its rising edges
in VOTER_REPAIRS, one for each upset. ``copies_differ`` is the one output of
``control_tmr`` that is not a bit of the voted state.

The synchronizers are left out of the parity, because the three copies can see an
input edge a cycle apart, and that is no upset. An upset in a synchronizer is
therefore masked but not counted.

====================================  ===========  ==========  =========  ========
``synth_ecp5 -nowidelut -noflatten``  LUT4 before  LUT4 after  FF before  FF after
====================================  ===========  ==========  =========  ========
``control_copy`` own logic, each      0            316         0          0
``parity_voter``                      (none)       2           (none)     0
``control_unit``                      5,703        6,665       5,411      5,424
====================================  ===========  ==========  =========  ========

The count thus costs 950 LUT4 in the copies and the parity voter and 12 more
elsewhere, about 1.1 LUT4 a voted bit, and the CCU2C count stays at 372. The 13 new
flip-flops are the two flag registers, the schedule's slot busy bits and their
synchronizers, the SRAM reset synchronizer, the pending read and the two library
status bits of "SPI port". The copies and voters now take 4,556 LUT4 and 177 CCU2C,
inside the 5,400 of the specification's unit table. All of those flip-flops but the
two flags and the schedule's busy bits have since moved into the copies (see
"Flip-flops held once").

Synthesis
~~~~~~~~~

Synthesis merges identical logic. The three copies read the same voted nets and the
same inputs, so once they are flattened their next-state logic is one function of the
same signals, and ``opt_merge`` and ABC share it. Only the flip-flops stay apart,
because their resets differ. We therefore keep the hierarchy of the copies and of the
voters (``(* keep_hierarchy *)`` on the instances, ``(* keep *)`` on the instances and
on the copies' state nets) and let ``synth_ecp5`` flatten everything else. Note that
``read_slang`` flattens the design during elaboration and drops instance attributes
unless it is given ``--keep-hierarchy``, so every synthesis of the control must read
the sources with that option.

===========================================  =======  ======  =====  ==========================
control_unit, synth_ecp5 -nowidelut          LUT4     CCU2C   FF     copies in the netlist
===========================================  =======  ======  =====  ==========================
single copy, before triplication             3,593    560     3,705  one
three copies, a header per lane              15,979   1,200   7,429  three, 1,612 FF each
three copies, header slots                   11,209   1,034   6,417  three, 1,335 FF each
same, 17-bit stamps, outputs from the state  9,787    914     5,600  three, 1,129 FF each
same, turning slots and stamps, counters     5,747    613     5,044  three, 882 FF each
and read-back word held once
same, arithmetic and multiplexers cut        5,476    372     4,957  three, 882 FF each
same, keeps removed (planted fault)          3,830    413     5,044  none, logic shared
===========================================  =======  ======  =====  ==========================

A kept copy takes 913 LUT4 and 59 CCU2C (``synth_ecp5 -noflatten``). Most of a
copy's logic is the hold path. A single copy holds a register with its clock enable,
but a triplicated copy must load the voted value, which costs a LUT per bit. Area
therefore follows the state, and the first rework cut it in five places. The lanes
share four header slots instead of holding a header each (640 bits down to 348), the
descriptor state keeps only the bits that start acceptance fills instead of the
whole ``interval_t``, and the SPI read data register gave way to a decoder on the
voted state. The copies then kept 17-bit stamps and a 17-bit epoch instead of 32-bit
stamps, and read the last start from the descriptor, which took 207 bits out of
``accept_state_t``. Finally every output was taken from the voted state, which
removed a 208-bit output voter whose result equalled state bits already voted.

The second rework took away bits that need no triplication and the hold path of the
bits that remain. The upset counters and the read-back word left the copies (257
bits, see above). The header slots and the lane stamps now turn (see "Start of an
interval"),
so 288 of the 320 slot bits and 119 of the 136 stamp bits load a neighbour's voted
value without any logic. Comparing one byte a cycle replaced the four 80-bit
compares, about 375 LUT4 a copy, with four 8-bit ones, and the descriptor takes the
chosen slot a byte at a time, which replaced a 4:1 multiplexer of about 150 LUT4 a
copy with an 8-bit one. Reading ``stamps[0]`` only replaced the two 4:1 stamp
multiplexers of the search. Outside the copies the schedule compares 17 bits of each
slot's age instead of 32.

A third rework left the state as it was and cut arithmetic and multiplexers. In
``SETTLE`` one adder now forms the start for every case of found sides, and
``COMMIT`` takes the side offset from the same adder, which forms left minus right
when both sides were found. The epoch step of -1, 0 or +1 enters one adder, and the
compares with a constant (the spacing rule and the header checks) are built bit by
bit with ``at_least`` of ``control_pkg``, because synthesis makes a carry chain of
every relational operator. The library address step enters its adder as the carry.
Outside the copies the register read picks the word by the low six address bits,
each upset counter bypasses its adder on a clear instead of zeroing its input, and
each schedule slot keeps its start stamp instead of counting its age.

=============================  ======  ======  ======  ================================
Module, ``-noflatten``         LUT4    CCU2C   FF      Before the third rework
=============================  ======  ======  ======  ================================
``start_accept``, each copy    798     49      790     802 LUT4, 96 CCU2C, 790 FF
``register_bank``, each copy   115     10      92      134 LUT4, 10 CCU2C, 92 FF
voters                         882     0       0       882 LUT4
``control_tmr`` decoders       403     0       0       533 LUT4
``schedule``                   347     48      990     347 LUT4, 160 CCU2C, 1,086 FF
``control_unit`` own logic     943     102     288     1,145 LUT4, 102 CCU2C, 288 FF
``control_unit``               5,703   372     5,411   6,104 LUT4, 625 CCU2C, 5,507 FF
=============================  ======  ======  ======  ================================

The three copies and their voters now take 3,621 LUT4 and 177 CCU2C, inside the
5,400 of the specification's unit table. The own logic of ``control_unit`` grew by the
six single counters, the byte multiplexer of the header feeder (eight lanes of ten
bytes) and the stamp multiplexer. The rest outside the copies is the SPI port, the
supervisor, the crossings, the read decoder and the schedule.

Placement
~~~~~~~~~

``tools/tmr_regions.py`` runs as nextpnr's ``--pre-place`` script. It gives every cell
under ``control.copies[k].copy`` the rectangle ``tmr_copyk`` and every cell of the
bank, accept and sync voters the rectangle ``tmr_voters``. The feed registers, their
voter and the parity voter are left to the placer, beside the logic that feeds them. Each rectangle spans the width of the fabric, so the logic
of one state bit can sit in the same columns in all three copies and in the voter
band. The rectangles are at least three tiles apart, so no two copies share or border
a tile.

==============  =======================  ===================================
Region          Tiles (x0, y0, x1, y1)   Holds
==============  =======================  ===================================
``tmr_copy0``   4, 2, 124, 14            copy 0
``tmr_voters``  4, 18, 124, 29           the three voters
``tmr_copy1``   4, 33, 124, 45           copy 1
``tmr_copy2``   4, 49, 124, 62           copy 2
==============  =======================  ===================================

We first tried a compact layout, with three copies of about 33 x 43 tiles around a
central voter block. It left about 40,000 wires overused after two passes of router2
and was stopped. Every voter bit takes three nets in from three places and sends one
out to all three, which crowds the routing around a compact voter block. The
full-width bands place and route in about ten minutes. The static placer leaves some
voter LUTs in the gap below their band (48 of 1,930 with seed 1, 55 with seed 2), so
the same script runs again as the ``--pre-route`` script and moves every such cell to
the nearest free and legal bel inside its rectangle. A run with the HeAP placer was
stopped after six router passes with 16,398 wires still overused.

Checks
~~~~~~

``tb/tmr/run.sh`` runs in CI in about three minutes. It lints the unit,
runs the injection testbench and the netlist check, and runs each again on a copy of
``control_tmr`` with a planted fault, where it must fail. ``tb/tmr/place.sh`` places
and routes ``control_unit`` out of context with the regions on every seed given
(``tb/tmr/place.sh 1 2``) and once without them, and checks every placement. Each run
takes about six minutes, two at a time, and none is part of CI.

The injection testbench (``tb_tmr_injection``) runs two control units side by side on
the same stimulus: four interval starts (one with a bad header CRC on lane 2), 130 SPI
frames at 4 MHz over the register map (every tenth a library write or read, so the
request path sees traffic whatever the random addresses), library requests with the SRAM side
refusing one request in eight, read-backs with random corrected, uncorrectable and
syndrome bits, every fourth library read overtaken by an SRAM reset, random upset
events, a soft reset and a processing reset. In the second unit it flips one
flip-flop at a time, with a force that is released just before the next clock edge.
The sweep takes every bit of both state vectors and of the feed register of every
copy, both flip-flops of every synchronizer in every copy and the three flip-flops of
every copy's reset synchronizer, 3,060 targets in a shuffled order and at least ten
cycles apart. Cycles
in which a header is compared, the acceptance decides or a register is read or
written get an extra upset of a random target. Every output of the two units is
compared twice in each control cycle and once in each processing cycle. Every
register that the host can read is compared once a cycle, through the voted bank
state, the counters and read-back word of ``host_status_t`` and the lane status,
VOTER_REPAIRS aside. Six cycles after each upset all three copies of the upset unit,
with their synchronizers and feed registers, must equal the golden ones. At the same check the upset
unit's VOTER_REPAIRS must equal the number of upsets so far outside the
synchronizers, and the golden unit's must read zero.

``tools/check_tmr_netlist.py`` reads the ``synth_ecp5`` JSON. It requires three kept
``control_copy`` instances with equal, non-zero register counts and distinct reset
nets, every output bit of a copy feeding voters only, and every voter bit comparing
the same port bit of three different copies, or else three flip-flops beside the
copies that load the same data, each reset by a different copy's reset (the feed
registers). Inside each copy, every bit of
``bank_state`` and ``accept_state`` must come from a flip-flop of that copy and every
bit of ``synced`` from the second of two flip-flops in a row, so a register that is
held once outside the copies and passed through them fails. ``tools/test_check_tmr_netlist.py``
(the ``model`` check) runs the check on small netlists written in the test: three
good copies pass, and a missing copy, a one-stage synchronizer, a synchronizer held
once outside the copies, a copy without its synchronizer port, an unvoted
synchronizer, a shared reset, a state bit not from a flip-flop, and feed registers
held once, on one reset or loading different data each fail. ``tools/check_tmr_placement.py`` reads
the routed JSON and requires every copy and voter cell inside its rectangle and the
rectangles at least three tiles apart.

=========================================================  =====================================
Run                                                        Result
=========================================================  =====================================
injection, good design                                     PASS, 3,106 upsets (3,060 sweep, 46
                                                           extra, 73 of all in synchronizers),
                                                           661,292 output samples, 154,549
                                                           state checks, 3,033 repairs counted
                                                           for the 3,033 upsets outside the
                                                           synchronizers and none in the
                                                           golden unit, 3 reads lost
injection, copy 0's library address fed back unvoted       FAIL, host_address differs from
                                                           200.8 us on (copy 0 bank_state bit
                                                           80), as it must
injection, state parities left out of the repair count     FAIL, 0 repairs counted for 1 upset
                                                           (copy 2 accept_state bit 314), as it
                                                           must
injection, copy 0's synchronizers fed back unvoted         FAIL, registers differ after an upset
                                                           of copy 0's trained synchronizer of
                                                           lane 3, as it must
injection, copy 0's feed register taken unvoted            FAIL, no copy repaired after an upset
                                                           of copy 0's feed register bit 18, as
                                                           it must
netlist check, good design                                 PASS, 991 FF per copy, 1,006 voted
                                                           bits (967 state, 12 synchronized, 26
                                                           from the feed registers and the
                                                           parity), 1,005 voted feedback bits
netlist check, keep attributes removed                     FAIL, no kept copy, as it must
netlist check, copy 0's synchronizers fed back unvoted     FAIL, 36 errors, copy 0's 12
                                                           synchronized bits bypass the voters
                                                           into the copies, as it must
netlist check, dbf_top from ``make synth``                 PASS, the same figures as the unit
netlist check, library address fed back unvoted (1)        FAIL, bank_state[379:360] of copy 0
                                                           bypass the voters, as it must
netlist check, dbf_top as flow/synth.ys reads it (1)       FAIL, no kept copy, the copies are
                                                           merged (listed miss)
netlist check, dbf_top read with --keep-hierarchy (1)      FAIL, two copies share one reset net
                                                           (listed miss, see resets above)
placement check, static placer with the repair pass        PASS on seeds 1 and 2, every copy and
                                                           voter cell inside
placement check, static placer, no repair pass (1)         FAIL, 48 voter cells outside
placement check, placed without regions (1)                FAIL, 18,750 cells outside
=========================================================  =====================================

The rows without a mark come from ``tb/tmr/run.sh`` on 6e422dd, and the ``dbf_top``
row from ``make synth`` on the same tree. Rows marked (1) were
run on the design with a header per lane and have not been repeated since. The placement rows, the voter cell counts under Placement and the
timing table below come from the design before the stamps were shortened, the output
voter removed and the slots made to turn. ``tb/tmr/place.sh 1 2`` was started on the
present one and stopped after 13 minutes with both seeds still in the static placer's
strict legalisation, so it has no placement or routed figure yet.

Timing
~~~~~~

The control clock is constrained to 73.3 MHz (55 MHz with a third of margin) and the
other clocks to 4/3 of their frequency. With the stamp chosen a cycle ahead and the
schedule's age registered, every clock meets its target on both seeds, with the copies
in their regions (last row). ``runs/control-ooc/README.md`` and
``runs/unit-ooc/control.md`` record the runs.

=============================================  ====  ===============  ==================
control_unit out of context, regions           seed  control clock    processing clock
=============================================  ====  ===============  ==================
header per lane, one-cycle decision            1     26.3 MHz         51 to 67 MHz
header slots, stepped decision, filing step    1     66.3 MHz         149.0 MHz
header slots, stepped decision, filing step    2     81.3 MHz         142.4 MHz
turning slots, heap placer, no repair count    1     65.1 MHz         115.4 MHz
same, parity trees in the copies               1     60.0 MHz         109.5 MHz
domain resets out of the logic cones           1     63.1 MHz         112.2 MHz
same                                           2     66.1 MHz         113.7 MHz
stamp chosen ahead, slot age registered        1     82.0 MHz         144.3 MHz
same                                           2     79.8 MHz         134.0 MHz
same (3d8757b)                                 3     79.1 MHz         149.0 MHz
same (3d8757b)                                 4     83.2 MHz         159.6 MHz
single copies triplicated (e936c25)            1     71.3 MHz         150.8 MHz
same                                           2     76.5 MHz         148.1 MHz
same                                           3     70.5 MHz         151.6 MHz
same                                           4     77.0 MHz         149.6 MHz
ready events ahead, one-hot feed (3c85daf)     1     83.8 MHz         165.3 MHz
same                                           2     77.1 MHz         176.1 MHz
same                                           3     78.7 MHz         167.3 MHz
same                                           4     75.8 MHz         168.6 MHz
collection end registered (2c60bcb)            1     87.0 MHz         175.6 MHz
same                                           2     82.4 MHz         163.1 MHz
same                                           3     84.6 MHz         185.5 MHz
same                                           4     85.2 MHz         177.5 MHz
=============================================  ====  ===============  ==================

The fourth and fifth rows are ``tb/tmr/place.sh 1`` on the tree before and after the
repair count. In both the worst control path runs from a copy through the accept voter's
``stamp_turn`` bits, the stamp crossings and ``stamp_event`` into copy 2 (15.4 and
16.7 ns), not through a parity tree. Without the regions the same runs reach 84.7
and 72.7 MHz. One seed does not tell the parity trees' own share of the loss from
the spread between placements.

``flow/ooc.sh``, which reads the sources without ``--keep-hierarchy`` and so merges
the copies, shows whether the logic itself has slack. With turning slots and stamps it
gives the control clock 101.3 and 95.6 MHz on seeds 1 and 2, against 108.5 and
108.6 MHz just before, and the processing clock 153.1 and 163.5 MHz.

In the runs of the table the decision took one compare a cycle and an arriving header
was compared in one cycle and filed in the next. Seed 1 misses by
1.4 ns on a path from copy 2 through the accept voter into copy 0, of which 10 ns is
the two routes to and from the voter band (15.1 ns, 13.1 ns of it routing). Each
region spans the whole width of the fabric, and nothing keeps a voter bit in the
columns of the copy bits it votes, so such a route can cross 60 columns and 40 rows.
Narrower, taller copy regions, or voters placed by column, should remove that spread.
Once the stamp is chosen a cycle ahead, the worst control path is a single route from
a copy to the voter band and back (12.2 ns on seed 1, 10.4 ns of it routing), and the
worst processing path is the schedule's choice of the firing event.

With the single copies triplicated (last four rows) the control clock keeps its third
in hand on seeds 2 and 4 only, and misses 73.3 MHz by 0.4 and 0.6 ns on seeds 1 and
3, against four seeds met before. On both the worst path leaves a copy, crosses the
voter band and returns into copy 2, where the voted phase or turn reaches the exit
test of ``COLLECT`` through eight LUTs (14.0 and 14.2 ns, 12.0 and 12.2 ns of it
routing). The lane count and the feeder's lane and flags now arrive through the
accept voter as well, which adds that route to cones that used to start at a single
register. 55 MHz itself is met on every seed, with at least 28 % in hand.
``runs/unit-ooc/control-single-copies.md`` records the runs, the intermediate trees
and the two fixes that the first tries needed.

The schedule now registers each slot's ready events a cycle ahead and takes the
event to fire one-hot from them, and the header feed picks its lane and byte by
one-hot terms (3c85daf). Both clocks then meet their targets on every seed.

Start acceptance then registers the end of collection, counts each candidate's
members beside its mask and checks the window from its registered field (last four
rows). A synthesized copy then has at most seven LUT levels behind the voters, where
it had nine. The worst control paths still run from a copy through the voter band
and back, now into the earliest-stamp walk of ``SEARCH``, the filing of a header or
the start adder.

The SRAM clock of the unit is that of the event crossings' source side. On the first
tries its worst path, a compare of all 16 count bits before the send decision, missed
200 MHz on seeds 2 to 4 (180.8 to 189.9 MHz), as it had on seed 4 of 3d8757b (197.8
MHz). Each event crossing now keeps a flag of pending counts beside them, and the
SRAM clock reaches 266.7 to 304.1 MHz on the four seeds.

Not covered
~~~~~~~~~~~

Double upsets, upsets in the voters' LUTs and routing, and configuration memory upsets
are outside the protected state, and so are the flip-flops held once (see "Flip-flops
held once"). VOTER_REPAIRS misses two upsets in one copy within one control cycle,
counts two upsets in consecutive cycles once and does not count an upset in a
synchronizer. An upset in the parity trees or the flag registers counts a repair that
did not happen.

SRAM port protocol
------------------

The external SRAM is one 72-bit bus of two 1M x 36 pipelined ZBT parts at 150 MHz.
A read returns its data two cycles after the address, and a write drives its data two
cycles after the address, so the bus takes one command every cycle with no
turnaround bubble. Five requesters share it: capture writes into the half of the
interval being received, the two compression lanes read the previous interval from
the other half, staging reads the index table entry, replica spectrum and weight
trajectory for the next compression, the host writes and reads library words through
the SPI register port, and the scrubber reads library words and writes back those
with a corrected single error. The controller issues one command a cycle from a fixed
priority list, checks every read with SECDED (72, 64) as its data arrive, and keeps
the source of every read in flight until its data have been checked, so that they
reach the right requester.

The grant is a register. The arbiter decides in cycle ``t`` which requester issues
in cycle ``t + 1``, and a grant in cycle ``t`` issues that requester's offer 0 in
``t``. Every requester keeps two offers in registers, offer 0 (the command that a
grant issues) and offer 1 (the one after it), and moves offer 1 up at the end of a
cycle in which it was granted. The arbiter's decision in ``t`` looks at offer 1 of the
requester granted in ``t`` and at offer 0 of every other, so a requester that always
has two offers loaded can be granted in every cycle. For example, capture with words
A, B, C and D ready:

======  ==============  ===================  ========================
Cycle   Capture offers  Grant register       Decision for next cycle
======  ==============  ===================  ========================
t       A, B            none                 capture (offer 0)
t + 1   A, B            capture, issues A    capture (offer 1)
t + 2   B, C            capture, issues B    capture (offer 1)
t + 3   C, D            capture, issues C    capture (offer 1)
======  ==============  ===================  ========================

A new offer is seen from the cycle after it is loaded and can be issued from the
cycle after that, so a request that finds the bus idle costs one cycle more than with
a grant worked out in the cycle it is used, and a stream of requests costs nothing.

Rules
~~~~~

The RTL must follow these rules. The grant comes first because the others are
stated against it, and then the priority list.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Statement
   * - G1
     - The grant for cycle ``t + 1`` is decided in cycle ``t`` from registers and
       held in a register. It goes only to a requester whose offer it sees: offer 1
       of the requester granted in ``t``, offer 0 of any other. A requester keeps
       offer 1 only while offer 0 is valid, loads offers only at the end of a cycle,
       shifts them at the end of a cycle in which it is granted, and never
       withdraws an offer except at a restart. A grant that finds no offer issues
       nothing.
   * - P1
     - One command is issued per cycle, granted to the first request in this list
       that the decision sees and that H1 does not hold: a promoted staging read, a
       promoted host request, a capture write, a lane read (the two lanes are
       requesters of their own and alternate when both are seen), a staging read, a
       host request, a scrub write-back, a scrub read.
   * - P2
     - A staging read or a host request is promoted once 16 commands have been
       issued to others while it was offered. The decision of the cycle in which it
       is first promoted grants it the next cycle unless H1 holds it, so at most 17
       commands pass it. Its count restarts when it is issued.
   * - P3
     - The scrubber is never promoted. It is granted only in cycles for which no
       other requester's offer is seen, so it never delays capture or the lanes.
   * - O1
     - Capture writes only the half of the interval being received (0x00000-0x07FFF
       or 0x08000-0x0FFFF), and the lanes read only the other half. Host writes and
       reads and scrub commands address only the library region from 0x10000. A host
       request below 0x10000 is refused and counted as a register error.
   * - O2
     - Capture moves to the other half with the first write of a new interval, and
       only once every lane read of that half has returned its data. Until then
       capture writes wait in the capture FIFO. If that FIFO overflows, the new
       interval's line carries the count flag.
   * - O3
     - The lanes start to read an interval only after capture has issued that
       interval's last write on every live channel that a side reset has not cut.
       If this wait empties a prefetch FIFO, the lane flags the line as for any
       other underrun.
   * - H1
     - A library read (staging, host or scrub) is not granted in the two cycles
       after a library write (host or scrub write-back) is issued, whatever the two
       addresses. It is issued at the earliest in the third cycle after the write.
   * - S1
     - The scrubber owns one word at a time, from the issue of its read until its
       write-back is issued or dropped. It walks the whole library region,
       0x10000-0xFFFFF, in address order and wraps.
   * - S2
     - After the ECC check a clean word needs nothing. A corrected single error is
       written back with the corrected data and new check bits. A double error is
       counted and reported but not written back, and the word stays flagged until
       the host rewrites it.
   * - S3
     - A host write to the scrubber's word that is issued after the scrub read and
       before the write-back cancels the write-back. This includes every cycle of the
       read latency and the cycle of the ECC check. The write-back is not granted in
       the cycle after any host write is issued, because the cancel of a write issued
       in ``t`` shows only from ``t + 1``. A cancelled write-back is dropped without a
       bus cycle and the scrubber moves on to the next word.
   * - D1
     - A staging read returns the word with every host write issued before it
       applied (H1), corrected by ECC. A double error marks the staged entry and
       flags the line as an SRAM double error.
   * - D2
     - Host requests leave a two-entry FIFO in arrival order. A host write counts as
       done, and the SPI status shows it as done, when it is issued. A request that
       finds the FIFO full is dropped by the register port and reported in its
       library status.
   * - D3
     - A host read of a library word goes through the same FIFO as the host
       writes, in order with them, and H1 and D1 apply to it as to a staging read.
       A host read never cancels a scrub write-back.
   * - X1
     - While the SRAM domain is in reset, no requester is granted, no command is
       issued and the host FIFO is not ready. A reset empties the host FIFO, whose
       writes were never reported done, drops the grant, the offers and the reads
       in flight and the scrubber's word, and restarts the scrubber at 0x10000. A
       write issued before the reset, a host write or a scrub write-back, is not
       dropped and lands whole.

At 200 MHz, the out-of-context target that keeps a third in hand, the decision has
room for about three logic levels, and the requesters lie far from the arbiter.
Every input of the decision is therefore a register or a two-way choice between
registers made by a grant register: the offers' valid bits, the grants, the
promotion flags, the scrubber's state and cancel flag, and the flag of a library
write in the previous cycle. No address enters it.

That is why H1 has no address. We do not depend on the parts forwarding write data to
a read of the same word in the following cycles, so a read must not be issued within
two cycles of a write to its word. An address compare would have to be made against
the offer that the decision is about to choose, which is known only in the same cycle.
Holding every library read for two cycles after every library write costs two cycles
of staging or scrubbing per host write (one SPI frame each) and per scrub write-back,
which is nothing at their rates. Capture and the lanes stay below the library, host
and scrub writes stay in it, and O1 and O2 keep capture out of the half that the
lanes read, so capture writes and lane reads need no hold. A read right behind a host
write is therefore issued three cycles after the write, whatever its word.

The cancel in S3 needs one comparator between the scrubber's address and each host
FIFO entry, registered every cycle. An entry is issued two cycles after it is loaded
at the soonest, and the scrubber sits in its request state for at least one cycle
after it moves on, so the registered result is never stale when a host write is
issued to a word that the scrubber owns. The scrubber does not reread a word after a
cancel, because the host write has just given it new check bits.

The figure of 16 in P2 follows from the bus load. Between two promoted issues of
staging at least 17 other commands are issued, and the same holds for the host, so
capture and the lanes keep at least 16 of every 18 grants (88.9 %), above their peak
need of 103 M words/s, which is 69 % of 150 M. A staging read is seen a cycle after
it is loaded and then waits at most 17 commands to others and the two held cycles of
H1 after each library write among them, about 20 cycles or 133 ns with one host write.
The replica is staged while the lanes are idle between intervals, when capture takes
48 M words/s and leaves about 100 M words/s, so a 4,096-word replica spectrum is
staged in about 41 us of the 148 us available. The weights follow at the weight
release, while the lanes read the next interval (see "Staging" under the interval
schedule). That moves staging reads in time but changes none of the rules above, and
the models already let staging requests meet capture and lane requests in any cycle.

The scrubber gets at least the 31 % of the bus that capture and the lanes leave at
their peak, less staging and host writes. Even at 1 % of the cycles (1.5 M words/s)
a pass over the 983,040 library words takes 0.66 s.

Waits of the writers and readers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture FIFOs and the prefetch FIFOs must cover the longest time in which the
arbiter gives their requester nothing.

The capture writer is passed over only by promoted staging and host requests, and
each of them is promoted at most once in 18 grants. A capture word that the writer's
offers show is therefore issued within three cycles: at most one promoted staging
read and one promoted host request go first. While capture keeps offering, the
arbiter takes at most 2 of every 18 cycles from it. The writer offers a word two
cycles after its boundary register holds it (one cycle to load the offer, one for the
decision to see it), so a word waits at most 4 SRAM cycles (27 ns) between the
writer's boundary register and its issue, and capture, which needs at most
0.375 words a cycle even while a capture FIFO catches up, is never held back by the
arbiter for longer. The capture FIFO depth is set by the other waits of a first
sample, for its descriptor and for the half guard of O2, not by the arbiter.

The lane readers are paced (see "Read pacing") and can also be passed over by
promoted requests, but their real wait comes from capture, which the pacing charges
against the readers' credit. A reader runs its FIFO dry only if, over one pass, it
gets less than its paced share. At the 6,600-sample window each FIFO falls to
288 samples at the end of a pass (table below), so a reader paced at 0.733 samples a
processing cycle may lose 288 / 0.733 = 393 processing cycles, 589 SRAM cycles, of
reads in a pass. Its own read loop takes about 18 SRAM cycles from loading an offer
to the sample at the lane's side of the prefetch FIFO, 3 more than before the grant
was registered (the cycle in which the offer is first seen, the corrected word
register and the reader's head word), and a FIFO that has just been full sees its
first new sample that much later, so 571 SRAM cycles (3.8 us) remain for the waits
that others impose. The
capture of the next interval is the largest of them: a capture that waited D for its
descriptor catches up at the packer's rate and takes 48 M words/s x D from the
readers' credit, which is 0.87 D of reader time. A descriptor wait of up to 4.4 us is
therefore covered at 6,600 samples, and more at shorter windows.

=========================  ==================================  =======================
Requester                  Longest wait imposed by others      Covered by
=========================  ==================================  =======================
Capture writer             4 SRAM cycles from the writer's     any capture FIFO
                           boundary register to the issue,
                           2 of every 18 cycles while it
                           keeps offering
Lane readers, W = 6,600    571 SRAM cycles (3.8 us) of lost    the 288 samples left in
                           reads in a pass, after the read     each prefetch FIFO
                           loop's own 18 cycles
=========================  ==================================  =======================

Corner turn pipeline
~~~~~~~~~~~~~~~~~~~~

Every path of the corner turn is meant to be one registered step that closes at
200 MHz alone (the run record of the SRAM domain out of context says how far it
does). Every requester holds its offers in registers, the packer's oldest queued word waits
in a register at the writer's boundary, and every address, wrap and limit compare is
made a cycle ahead from registered values, never behind an adder in the same cycle.
The registers below add or move cycles against the rules and the models.

==============================  ==================  ==============================================
Register                        Added cycles        Effect
==============================  ==================  ==============================================
Grant register and offers       1 SRAM cycle to a   A request that finds the bus idle is issued
                                request, 2 to a     two cycles after its offer is loaded instead
                                capture word        of one. Capture words pass one more register,
                                                    the writer's offer stage, on their way from
                                                    the boundary register. A requester loads
                                                    while its last offer register is empty, which
                                                    it knows from a register, so no grant reaches
                                                    its own state. Capture and staging keep a
                                                    third register behind their two offers and
                                                    lose no cycle in a stream. Each lane keeps
                                                    two and can be issued in two of every three
                                                    cycles, three times its paced rate.
Host ready register             1 SRAM cycle        The host FIFO takes a request from its
                                                    crossing in the cycle after it sees it, so
                                                    a request reaches the FIFO a cycle later and
                                                    the FIFO takes at most one every two cycles.
Corrected read word             1 SRAM cycle        The checked word and its flags are registered
                                                    before they reach the requesters, so a read
                                                    is checked six cycles after its issue. The
                                                    scrubber owns its word a cycle longer.
Reader head word                1 SRAM cycle        Each lane's oldest returned word waits in a
                                                    register in front of the unpacking, so the
                                                    word buffer's read and the sample selection
                                                    do not share a cycle.
Stage start                     1 SRAM cycle        The start of staging and read-back is
                                                    registered before it reaches the stager, the
                                                    readers and their FIFOs. The descriptor is
                                                    held in its crossing much longer.
Interval descriptor             1 SRAM cycle        The interval descriptor and its valid pass a
                                                    register of the SRAM domain before they reach
                                                    the writer, so the writer takes each
                                                    descriptor a cycle later, every field at
                                                    once. The control side sees the acknowledge
                                                    two control cycles after it toggles, when the
                                                    writer already holds the descriptor. The
                                                    crossing's valid tells the writer of it a
                                                    cycle ahead, for its decision gate.
Read report flags               2 SRAM cycles       The capture flags of the interval being read
                                                    are registered per channel and again before
                                                    they are kept, and the report takes them two
                                                    cycles late. They settled when the interval
                                                    was captured.
Replica store scrub port        2 SRAM cycles       The store's scrubber reads through the block
                                                    RAM's output register, selects the row in
                                                    the next cycle and forms the syndrome in the
                                                    one after, so it spends five cycles on a
                                                    clean word. The lanes' port B reads keep
                                                    their latency, because the output register
                                                    takes the place of the fabric register.
Replica store staging write     1 SRAM cycle        A staged bin is coded into a register before
                                                    it reaches the blocks, two cycles after the
                                                    stager offers it. The scrubber compares its
                                                    word with that register, so a staged bin
                                                    still cancels the write-back of a word read
                                                    before it.
Writer decision                 1 SRAM cycle a      The channel's state, the word's kind and its
                                word, 1 more after  target half are selected into registers in
                                an event            the cycle before the decision, and the
                                                    decision reaches the channel's state a cycle
                                                    after it is made. A side decides no word in
                                                    the cycle after a decision is applied, a
                                                    descriptor, a side reset, the first cycle of a
                                                    control reset or a stale provisional frame,
                                                    because each can change that state behind the
                                                    registers, and none in a cycle with a
                                                    descriptor or a stale frame, whose changes
                                                    must follow the decision as they did when it
                                                    was applied at once. A side takes one word in
                                                    three cycles instead of two, and the corner
                                                    path testbench measures 19 to 29 cycles from
                                                    a last sample's FIFO write to its word's
                                                    request, against 17 to 25. A side in reset
                                                    drops its words without the settling wait.
                                                    A frame that a descriptor binds after its
                                                    last word has its place flagged two cycles
                                                    after the descriptor, before the channel's
                                                    next frame can open.
SRAM upset events               1 SRAM cycle        The corrected and uncorrectable events of the
                                                    SRAM port leave a cycle after the response
                                                    that carries their flags, so the flag lookup
                                                    ends in the response registers alone. The
                                                    upset counters see them a cycle later.
Stager room                     none                The stager loads a read while fewer than 7 of
                                                    its 8 words are in flight a cycle before, so
                                                    the room is a register and one load may still
                                                    come in that cycle. Staging reads one word
                                                    every two cycles, far below what 7 words in
                                                    flight allow.
Stager wants                    1 SRAM cycle to     The stager's index and stream wants are
                                the weight hold     registered from its next state, so a load
                                                    waits on them, the room and the last offer
                                                    register alone. The weight hold is seen a
                                                    cycle later, long before the first weight
                                                    word.
Reader output skid              none                Each reader's register in front of its
                                                    prefetch FIFO has a skid register behind it,
                                                    so the unpacking waits on a flip-flop and not
                                                    on the FIFO's ready. The two registers hold
                                                    up to two samples, which only stall the
                                                    unpacking when the FIFO is full.
Prefetch FIFO count             1 SRAM cycle        The reader compares the FIFO's count a cycle
                                                    after the FIFO forms it, so its room margin
                                                    grows by two words and two samples.
Read start                      33 SRAM cycles      The lanes start 33 cycles after every live
                                                    channel has placed its last sample, so that
                                                    the words still in the writer's registers and
                                                    offers are issued first (O3). The answer is
                                                    registered per channel before it is counted,
                                                    and a channel that a side reset cuts leaves
                                                    the live set a cycle after the cut.
Prefetch FIFO output register   1 processing cycle  A word reaches the lane one cycle later, and
                                                    each FIFO holds one sample more. The lanes
                                                    start a pass on a FIFO that has filled for
                                                    thousands of cycles, so the pass timing and
                                                    the departure do not move.
Scrubber, after a write-back    1 SRAM cycle        The scrubber moves to the next word in the
                                                    cycle after its write-back is issued, not with
                                                    it. The write-back has left by then, so S1 and
                                                    S3 hold as before and only the scrub rate is
                                                    lower.
Writer half guard               none                The guard is registered from the next values of
                                                    the read state, so no capture word is written
                                                    while an earlier interval is read from its half
                                                    (O2). A read that ends frees the half a cycle
                                                    later.
Capture links and writer        5 SRAM cycles       A capture word reaches the bus five cycles
intake                                              later (see "Capture to SRAM"), and the writer
                                                    reports a frame done one cycle after its last
                                                    grant. Capture is never paced, so its rate is
                                                    unchanged, and the lanes read an interval
                                                    hundreds of microseconds after it is written.
Writer output register          none                The two sides' decided words and the output
                                                    register hold three words, as the packer's
                                                    queue did, so the credit bound of the read
                                                    pacing holds as before.
==============================  ==================  ==============================================

Read pacing
~~~~~~~~~~~

Capture and the lane reads must stay at or below 70 % of the bus over any 10 us
(1,500 cycles), not only on average. Capture brings 8 channels of 16 MS/s, 24 bits
a sample, which is 3.07 Gb/s or 48 M words/s of 64 data bits, 32.0 % of the 150 MHz
bus while a window lasts. At 6,600 samples each lane reads 6,600 x 3/8 = 2,475 words
a pass, so the two lanes need 4,950 words every 90 us, 55.0 M words/s or 36.7 %.
Left alone, the readers filled both 2,048-sample prefetch FIFOs as fast as the bus
allowed, and the full-size run measured 84.0 % over the worst 10 us.

The readers therefore draw on a credit that they share with capture
(``corner_read``). Every SRAM cycle adds 11 to it, every lane read or capture write
issued takes 16, and it stops at 12 words (192). A lane loads a read into its offers
only while the credit was at least one word (16) in the cycle before. Capture is
never held back, its writes only spend credit that the readers would otherwise use.
The two together thus get 11/16 of the bus, 68.75 % or 103.1 M words/s, plus a burst
of 12 words after a quiet spell. The charges are taken from the grant and offer
registers, so the reads that wait in the two lanes' offers are charged only when they
are issued. The credit can therefore fall below zero, by the four reads that the
offers hold, a capture write issued with one of them and the flag that is one cycle
old, but by less than five words (the corner turn testbench checks this, and its
lowest is four). Over any window of T cycles the data halves see at most

``11/16 T + 12 + 5`` commands, which is 1,048 of the 1,050 allowed for T = 1,500.

While capture writes at its own 48 M words/s, the readers get the remaining
55.1 M words/s, the rate of one 6,600-sample window per pass for each lane
(0.735 samples a processing cycle), and a reader whose FIFO is full stops. While
capture is idle, between windows, the readers get up to 103 M words/s. A reader paced
at one window of W samples per 9,000 cycles, as first planned, would fall to
2,048 - W + W²/9,000 samples in a pass and run dry for windows from about 3,150 to
5,850 samples. At the fixed rate of the 6,600-sample window a FIFO that is full when
a pass starts falls only to 2,048 - 0.267 W, which is lowest at the longest window:

==========  ===================  ====================  ====================
W           Paced at W per pass  Paced at 6,600 per    Reads that may be lost
                                 pass                  (processing cycles)
==========  ===================  ====================  ====================
3,500       -91                  1,115                 1,520
5,000       -174                 715                   975
6,000       48                   448                   611
6,600       288                  288                   393
==========  ===================  ====================  ====================

The FIFO is full again before every pass after the first, because at W = 6,600 the
2,400 cycles between passes refill the 1,760 samples of one pass at 0.733 samples a
cycle, and at a shorter window faster still. A reader held to the fixed rate alone
would not fill the FIFO for the first pass of a 6,600-sample window: the window ends
at 41,280 cycles, the first pass starts at 42,500, and 1,220 cycles at 0.733 samples
give only 895 samples, which a pass at 0.267 samples a cycle of loss runs dry after
3,360 samples. The shared credit gives the readers the whole 68.75 % while capture
is idle, 1.375 samples a cycle for each lane, so the FIFO holds about 1,680 samples
when that pass starts and is full again about 1,000 cycles into it.

The full-size cases of ``tb/top/run.sh full`` at 2 kHz measure the lowest FIFO level
of each interval's passes while the reader still has samples of the interval to
bring (commit 0f65ad2, ``JOBS=3 TOP_LIMIT=5400 bash tb/top/run.sh full``, both
lanes within 15 samples of each other). Every line is
bit-exact, no pass finds its FIFO empty, and capture and the lane reads take at most
69.7 % of the bus over any 10 us:

==============================  =========  ====================  ==================
Case, interval                  W          Low-water mark        2,048 - 0.267 W
==============================  =========  ====================  ==================
prefetch, 4,096 points          3,500      1,046 samples         1,115
prefetch, 8,192 points          5,000      635                   715
prefetch, 8,192 points          6,000      389                   448
full, 8,192 points              6,000      366 to 388            448
full, 8,192 points              6,600      227                   288
==============================  =========  ====================  ==================

The measured marks lie 60 to 80 samples below the arithmetic, which leaves out the
reader's loop latency, its room margin and the capture that catches up after each
descriptor. The last interval of a case has no capture after it and stays near
full. The bus peak over 10 us is 69.6 % in the full case, 69.7 % in the prefetch
case and 69.5 % in the modes case.

Models
~~~~~~

Two Murphi models in ``formal/murphi`` check these rules, both at the smallest size
at which the requests collide. ``make -C formal/murphi model`` runs them with rumur,
compiled with ``-O2 -mcx16`` on two threads, and fails if rumur is missing, if a
model reports an error, or if a run takes more than five minutes.

``sram_port.m`` is the message-level model. Offers, grants, bus commands and read
responses are messages, the bus and the response path each hold two messages in
order, and a response that its requester is not waiting for is an error. It holds
capture, both lanes, staging, host writes, the scrubber and an upset injector that
can put one or two errors into the library word at any time. One bus cycle issues
the offer that the grant register names and decides the next grant, and the
requesters load offers between bus cycles. Each lane reads one word an interval and
offers it as soon as the lanes start. ``sram_pipe.m`` is the cycle model of the
controller pipeline. One rule is one bus cycle: the grant register issues, the
arbiter decides the next grant, a write reaches the array two cycles later, a read
is checked three cycles later, and the reads in flight are modelled entry by entry.
Capture and the lanes are folded into one requester with two offers that can ask in
any cycle, and host reads share the host FIFO with host writes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - ``sram_port.m``
     - ``sram_pipe.m``
   * - Grant
     - no grant goes to a requester without an offer when it issues (G1)
     - the same, cycle by cycle
   * - Ownership
     - capture never writes the half that lanes read (O1, O2). No scrub write-back
       is issued with a host write to its word on the bus (S3)
     - no scrub write-back is issued with a host write to its word still to land
       (S3)
   * - Data
     - the library word always holds the latest completed host write. Staging reads
       return it or a flagged word (D1). Lanes read only words of the interval they
       expect
     - the array holds the latest host write issued once its data have landed.
       Staging and host reads return the latest host write issued before them, or a
       flagged word (D1, D3, H1). Scrub write-backs are never stale (S3)
   * - Order
     - host writes to one word take effect in order (D2). The half swap waits for
       the last lane read (O2)
     - host writes to one word are issued in order (D2, D3)
   * - Waiting
     - capture and lanes are passed over only by promoted requests. A promoted
       request is never passed over. Scrub commands are granted only when no
       capture or lane offer is seen (P1, P2, P3)
     - the same, cycle by cycle
   * - Progress
     - from every state, a state is reachable in which staging, host writes, the
       scrubber, both lanes and capture are all served
     - from every state, a state is reachable in which staging, the host FIFO, the
       scrubber and the capture and lane requester are all served
   * - Size
     - 1 library word, 2 words per half, 2 lanes, 2 host writes, bus and response
       path 2 deep, host FIFO 2, promotion after 2 grants, two offers for capture
       and one for each lane and for staging
     - 2 library words, host FIFO 2, promotion after 2 grants, 3 table stages, two
       offers for staging and for capture and lanes. Staging and host reads and
       upsets address word 0, which the host writes twice and word 1 once
   * - States, run time
     - 2,018,633 states, 35 s
     - 1,288,907 states, 231 s

Progress is rumur's liveness property: from every reachable state, some path reaches
a state where the request has been served. It shows that no rule can trap a
requester, but it is not a fairness proof. The bounded waits come from the
assertions on every grant instead. The run times are those of ``make model`` on a
machine shared with other work at a load of about 15 (``runs/murphi``).

Planted rule faults
~~~~~~~~~~~~~~~~~~~

``make -C formal/murphi faults`` turns on, one at a time, a switch in the model that
breaks one rule, and passes only if the verifier stops on the expected assertion.
Each counterexample is described as a directed test in ``tests/cases/sram``, and the
arbiter testbench (``tb/sram/tb_sram_arbiter.sv``) runs each of them.

.. list-table::
   :header-rows: 1
   :widths: 24 32 12 32

   * - Switch
     - Broken rule
     - Trace
     - Test case
   * - FAULT_NO_CANCEL (port)
     - no cancel at all (S3). A host write between scrub read and write-back is
       lost to the stale write-back
     - 10 steps
     - ``scrub_cancel_held_writeback.txt``
   * - FAULT_EARLY_SWAP (port)
     - capture swaps halves at the interval start (O2). Interval k+2 overwrites
       words of k before the lanes have read them
     - 20 steps
     - ``half_swap.txt``
   * - FAULT_STALE_OFFER (port)
     - the decision sees the offer of a lane in the cycle that issues it (G1). A
       lane whose only read is being issued is granted again, with no offer
     - 13 steps
     - ``offer_shift.txt``
   * - FAULT_LATE_CANCEL (pipe)
     - only a host write after the ECC check cancels (S3). A host write in the
       cycle after the scrub read is lost to a stale write-back
     - 7 steps
     - ``scrub_cancel_in_flight.txt``
   * - FAULT_NO_HOLD (pipe)
     - no read hold (H1). A staging read two cycles after a host write to the same
       word returns the old data
     - 7 steps
     - ``read_hold.txt``
   * - FAULT_SHORT_HOLD (pipe)
     - the hold covers only the cycle after the write (H1). A host read two cycles
       after a host write to its word returns the old data
     - 8 steps
     - ``hold_two_cycles.txt``
   * - FAULT_STALE_OFFER (pipe)
     - as in the port model, for staging and for capture and lanes (G1)
     - 4 steps
     - ``offer_shift.txt``
   * - FAULT_WRITEBACK_AFTER_HOST (pipe)
     - the write-back may be granted in the cycle after a host write (S3). A host
       write to the scrubber's word cancels it, and the grant finds no offer
     - 7 steps
     - ``writeback_after_host.txt``
   * - FAULT_HOST_READ_NO_HOLD (pipe)
     - H1 left out for host reads (D3). A host read right behind a host write to
       its word returns the old data
     - 7 steps
     - ``host_read_hold.txt``

In the RTL a grant that finds no offer issues nothing, so the two faults that the
models catch as a grant without an offer cost a bus cycle each time rather than data.
The decision is built so that this never happens, and the arbiter testbench stops on
any grant without an offer.

``scrub_weight_set.txt`` is not from a model. It checks that S1 covers weight sets
that no interval selects.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has resets, upsets in the controller's own registers, FIFO depths, the
read pacing or real rates, so the 16-grant figure, the waits above and the FIFO
slack rest on the arithmetic above, not on the models. Both use a promotion after
2 grants instead of 16, which exercises the same logic with shorter waits, and both
check a read one cycle after its issue shorter than the RTL's pin pipeline. The
message model has one library word, because two words took it past 50 million states
without an end in five minutes. It therefore checks the cancel only against a host
write to the same word, and the address compare is checked in the cycle model, which
has two. The message model lets a command take effect when it leaves the bus queue,
in bus order, so H1 is checked only in the cycle model, and its staging has one offer
at a time. The cycle model lets a read see the array as it was before the writes
whose data are still due, which is the worst case for any part. It folds capture and
the lanes into one requester, so O1 and O2 are checked only in the message model.
Host reads are only in the cycle model. There its reads and upsets address one of
the two words, and the host writes the other once: with reads of both words it had
not finished in ten minutes (6.5 million states), and because H1 has no address a
read of the other word would act as one of the first with the words swapped. In each
model the progress properties are proved as one, all requesters served in one state,
which is the stronger goal and one proof instead of four or five. The message model
took more than five minutes with five separate properties and with a lane that
loaded its offer in a step of its own.

Decisions
~~~~~~~~~

Writing the models forced these choices, which the rules above record.

* The host write counts as done when it is issued, not when its data land. Staging
  is defined against the same point, and H1 makes it true on the bus.
* The cancel window starts at the scrub read's issue, not at the ECC check. Read
  and check take three cycles in the cycle model, and a host write can be issued in
  any of them.
* A cancelled write-back is dropped, not retried, and the scrubber does not reread
  the word.
* The scrub write-back sits below host requests in priority and is never promoted,
  so it can wait for a long time. S3 is what makes that wait safe.
* When the lanes are late, capture waits and may lose the new interval with a flag,
  rather than overwrite the old one.
* A read waits out a library write instead of taking the data from a write still
  to land, because this happens only for library words and costs at most two
  cycles.
* The grant is decided a cycle ahead from registers, and a requester granted now
  is judged by its offer 1. A decision that looked at offer 0 of every requester
  would grant a requester whose only offer is being issued, and a cycle would be
  lost every time (FAULT_STALE_OFFER).
* H1 has no address, so no compare enters the decision. It holds reads of other
  words too, which the rates allow.
* The cancel register shows a host write a cycle after its issue, so the decision
  keeps the write-back out of the cycle after any host write. Otherwise the
  write-back would be granted and then find itself cancelled
  (FAULT_WRITEBACK_AFTER_HOST).
* A promotion is counted from commands already issued, so the flag is seen a cycle
  after the 16th pass and one more command can pass before the promoted request is
  granted. Counting decisions instead would put the count behind the decision in
  one cycle.
* A grant that finds no offer issues nothing rather than stopping the bus. Offers
  are withdrawn only when a reader restarts, and then the cycle is lost once.
* The readers keep the credit that they share with capture instead of a fixed rate,
  because the first pass of a 6,600-sample window needs more than the fixed rate
  (see "Read pacing").
* Each lane is a requester of its own, and the arbiter alternates them. A reader that
  chose between its lanes before offering would bring both lanes' state, which lie
  beside their own prefetch FIFOs, into one cycle with its offers.
* The credit is charged from the grant and offer registers when a read is issued,
  not when it is loaded, so that no load decision has to reach the credit register.
  The burst is cut from 16 to 12 words to pay for the four reads that may wait in
  the offers.
