Clock and reset plan
====================

Two PLLs take the 50 MHz board reference, each on a pin of its own. PLL 0, in the
upper right corner, takes ``clk_ref`` and makes the processing, SRAM and output
clocks from a 600 MHz VCO. PLL 1, in the upper left corner, takes
``clk_ref_control`` and makes the control clock from 550 MHz. Each capture side runs
on its own forwarded clock. We treat every domain as asynchronous to every other,
except that each edge clock and the word clock divided from it form one pair. The
SRAM read data are caught on the SRAM clock itself, in the I/O logic of the data
pins. The PLL settings and the arithmetic behind them are in the interface document
under "Clocks", and the crossings between the domains are in the specification under
"Clock crossings of the whole design".

Clocks
------

The nets are those of the synthesized netlist. The buffers and sites are those that
the packer chose for the netlist of 1323a09 (``make pack``), and the placements of
seeds 1 and 2 and the routed seed 3 in ``runs/clock`` keep every one of them. The
packer chooses the edge clocks, dividers and DCCAs before placement, so every seed
of one netlist gets the same ones.

=================================  ===  =========================  =====================================
Net                                MHz  Source                     Buffer, site
=================================  ===  =========================  =====================================
``processing_clock``               100  PLL 0 CLKOS, VCO / 6       DCCA ``X67/Y0/TDCC5``
``sram_clock``                     150  PLL 0 CLKOS2, VCO / 4      DCCA ``X67/Y0/TDCC2``
``out_edge_clock``                 200  PLL 0 CLKOP, VCO / 3       ECLKSYNCB ``X126/Y47/ECLKSYNC0_BK3``
``out_word_clock``                 100  output edge clock / 2      CLKDIVF ``X126/Y46/CLKDIV0``, DCCA
                                                                   ``X123/Y46/RDCC4``
``control_clock``                  55   PLL 1 CLKOP, VCO / 10      DCCA ``X67/Y0/TDCC0``
``left_clk``                       240  pin H3                     ECLKSYNCB ``X0/Y47/ECLKSYNC0_BK6``
``capture[0].lanes.start_clock``   240  ``left_clk``               DCCA ``X3/Y46/LDCC1``
``capture_clock[1]``               120  left edge clock / 2        CLKDIVF ``X0/Y46/CLKDIV0``, DCCA
                                                                   ``X3/Y46/LDCC4``
``right_clk``                      240  pin H24                    ECLKSYNCB ``X126/Y47/ECLKSYNC1_BK3``
``capture[1].lanes.start_clock``   240  ``right_clk``              DCCA ``X123/Y46/RDCC3``
``capture_clock[0]``               120  right edge clock / 2       CLKDIVF ``X126/Y46/CLKDIV1``, DCCA
                                                                   ``X123/Y46/RDCC1``
``clk_ref``                        50   pin N21                    none, dedicated path to PLL 0
``clk_ref_control``                50   pin N6                     none, dedicated path to PLL 1
=================================  ===  =========================  =====================================

Note that synthesis numbers the word clocks the other way round from the top level,
so ``capture_clock[0]`` of the netlist is the right side's word clock.

PLL 0 takes its feedback from CLKOP, and CLKOP reaches the output edge clock on the
dedicated path from the corner PLL. The three flip-flops of the output reset
synchronizer are the only fabric registers on that clock, and they are clocked over
general routing, as is the feedback from CLKOP to CLKFB. The output word clock also
runs the framer and the output FIFO's read side.

Forwarded clocks
----------------

Each forwarded clock enters on a PCLKT pin of its bank and reaches its ECLKSYNCB on
the direct path from that pin, so the edge clock of a side sees no global buffer and
no fabric. In the routed seed 3 of 1323a09 each ECLKSYNCB takes its clock from the
pin through ``JINCK``, the pin's PCLKT wire and ``ECLKI``, with nothing else on the
way.

The start-up sequence of the side (see "Resets") needs the forwarded clock in the
fabric as well. It takes it through a DCCA of its own (``start_buffer`` in
``side_capture``), so that the pad net feeds nothing but the ECLKSYNCB and the DCCA.
Without that DCCA, nextpnr promotes the whole pad net to a global because of the
sequence's registers, and the ECLKSYNCB then takes the clock from the primary network
through the fabric input of the edge clock, which is how the trees up to 461990f were
routed. The training would remove the extra static delay, but the longer path would
also drift further after training than the receiver lane budget allows for. In
seed 3 the router brought the pad's branch to the start-up DCCA through seven
general routing wires into the DCCA's fabric input rather than the pin's own path.
Only the sequence sees that delay, and it moves at most once every eight
forwarded-clock cycles and holds the edge clock stopped while the divider leaves
reset, so the delay does not matter there.

The right bank holds two edge clocks, the right capture side's and the output's.
nextpnr numbers them in the order in which its packer meets them, so in the whole
design the output takes ECLK0 (``ECLKSYNC0_BK3`` and ``CLKDIV0``) and the capture
side ECLK1 (``ECLKSYNC1_BK3`` and ``CLKDIV1``), while the smaller pin probe gets the
opposite order. The two pairs are alike, because the forwarded clock's pin reaches
either ECLKSYNCB of its bank directly and PLL 0 reaches either one as well, and each
CLKDIVF divides its own edge clock. We therefore keep the order that the packer
chooses and the documents give it as routed.

References
----------

No pin of this package reaches the reference inputs of two PLLs directly. In the
Trellis database the reference multiplexer of each corner PLL takes three or six
pads besides the fabric:

======  ====================================================  =========================
PLL     Pins with a dedicated route to the reference input    Free in our pinout
======  ====================================================  =========================
UL      N6, K4 (PCLKT7), C2 (ULC_GPLL0T), A2, E11, A12        N6, K4, C2
UR      N21, K23 (PCLKT2), C25 (URC_GPLL0T), A24, E13, D13    N21, K23, C25
LL      H2, H3 (PCLKT6), W2 (LLC_GPLL0T)                      H2, W2
LR      H24, H25 (PCLKT3), W25 (LRC_GPLL0T)                   H25, W25
======  ====================================================  =========================

The top-bank pins carry SRAM data. Each PLL therefore gets a reference pin of its
own, ``clk_ref`` on N21 (PCLKT2_0) in the otherwise unused bank 2 and
``clk_ref_control`` on N6 (PCLKT7_0) in bank 7, and the board drives both from its
50 MHz oscillator. In the routed seed 3 of 1323a09 both reach their PLLs on the
dedicated path, six wires each and none of them general routing, and the interface
budget checks the same on every routed design. Up to 461990f
one reference on N6 fed both PLLs. It reached PLL 1 on the dedicated path but
crossed the die to PLL 0 over 30 general routing wires (seed 1 of 461990f), and
PLL 0 is the one whose jitter the output link and the SRAM interface see.

We did not feed PLL 1 from an output of PLL 0. The reference multiplexer takes only
the pads above and the fabric, so a cascade would run through a DCCA and the primary
network. The whole design already uses eight globals, and nextpnr 0.11.1 routes a
ninth global that feeds anything but clock pins nowhere and reports no error (a
probe with a DCCA between ``clk_ref`` and PLL 1 left that net unrouted). A cascade
would also stop the control clock whenever PLL 0 lost its lock.

In the golden image ``clk_ref`` also clocks fabric registers, so nextpnr promotes it
to a global and the golden image's PLL takes its reference from the primary network.
That image only sends idle symbols on the output pairs.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own
clock by a synchronizer. ``reset_sync`` has three stages and asserts its output as
soon as its input rises. In the SRAM domain's synchronizer the last two stages have
no set (``CLOCKED_STAGES``), so its reset also rises on an SRAM clock edge
(specification, "Reset of one clock domain"), and its release still takes three
edges. The SRAM clock can stop while PLL 0 is unlocked, and then no edge raises that
reset. The synchronizer therefore also gives ``sram_down``, the OR of its stages,
which is high from the rise of any cause until the reset ends, clock or no clock.
The control copies and the control side of the library and descriptor crossings
see the SRAM domain as in reset while it is high and hand nothing over. The reset of a domain also clears the far side of every handshake and
dual-clock FIFO it takes part in, through a ``sync_bit`` that is asserted at once and
released on the far side's clock.

==================  ==========================================  ========================================
Domain              Synchronizer                                Asserted by
==================  ==========================================  ========================================
processing          ``clocks.proc_sync``, three stages          ``reset_n`` low, PLL 0 unlocked or the
                                                                soft reset
SRAM                ``clocks.sram_sync``, three stages, two     ``reset_n`` low, PLL 0 unlocked or the
                    of them clocked                             soft reset
output edge         ``clocks.out_sync``, three stages           ``reset_n`` low, PLL 0 unlocked or the
                                                                soft reset
output word         ``serializer.word_reset_sync``, two stages  the output edge reset
control             ``clocks.control_sync``, three stages       ``reset_n`` low or PLL 1 unlocked
control copy k      ``clocks.copy_reset[k].sync``, one each     ``reset_n`` low or PLL 1 unlocked
capture side        ``capture[side].side_reset_sync``, three    ``reset_n`` low, either PLL unlocked,
                    stages on the side's word clock             the supervisor's ``side_reset_request``
                                                                or the soft reset
==================  ==========================================  ========================================

The output edge reset also holds the output CLKDIVF in reset, so the word clock
stops while the output domain is reset and starts again from a known phase.

The output and capture word clocks run only once their domain's reset is released,
so at power-up their reset synchronizers see no clock edge while their reset is
asserted. They rely on the configuration, which starts every flip-flop at its reset
value. A simulation
that starts flip-flops at random must therefore give ``reset_n`` a falling edge after
the PLLs lock.

A capture side starts its clocks in a fixed order, because the edge clock, the
divider and the deserializers must count from the same edge. ``side_capture``
carries the side's reset to the forwarded clock through ``reset_crossing``, a
two-stage ``sync_bit``, and a small sequence on the forwarded clock, taken through
its own DCCA, then stops the edge clock (ECLKSYNCB ``STOP``), resets the CLKDIVF and
the IDDRX2F registers of the four lanes, releases them and starts the edge clock
again, eight forwarded-clock cycles per step. The forwarded clock is the only clock that runs while the word
clock is stopped, and its sequence has no reset of its own. The supervisor holds a
side's reset while the side's clock is lost and for 100 us after it returns.

Each control copy has its own synchronizer, kept apart through synthesis, so an upset
in one releases or asserts only its own copy and the voters repair it. The control
unit's ``soft_reset`` output (CONTROL bit 0) is a voted register bit. ``clock_reset``
ORs it into the inputs of the processing, SRAM and output edge synchronizers, and the
top level ORs it into both capture sides' resets, so it resets every domain but
control. Each domain releases it through its own synchronizer.
