Clock and reset plan
====================

Two PLLs take the 50 MHz board reference (``clk_ref``). PLL 0, in the upper right
corner, makes the processing, SRAM and output clocks from a 600 MHz VCO, and PLL 1,
in the upper left corner, makes the control clock from 550 MHz. Each capture side
runs on its own forwarded clock. We treat every domain as asynchronous to every
other, except that each edge clock and the word clock divided from it form one pair.
The SRAM read data are caught on the SRAM clock itself, in the I/O logic of the data
pins.
The PLL settings and the arithmetic behind them are in the interface document under
"Clocks", and the crossings between the domains are in the specification under
"Clock crossings of the whole design".

Clocks
------

The nets are those of the synthesized netlist. The buffers and sites are those of
seed 3 of the present whole-design run, since the packer and placer choose them.

=========================  =========  =========================  =====================================
Net                        MHz        Source                     Buffer, site
=========================  =========  =========================  =====================================
``processing_clock``       100        PLL 0 CLKOS, VCO / 6       DCCA ``X67/Y0/TDCC5``
``sram_clock``             150        PLL 0 CLKOS2, VCO / 4      DCCA ``X67/Y0/TDCC2``
``out_edge_clock``         200        PLL 0 CLKOP, VCO / 3       ECLKSYNCB ``X126/Y47/ECLKSYNC0_BK3``
``out_word_clock``         100        output edge clock / 2      CLKDIVF ``X126/Y46/CLKDIV0``, DCCA
                                                                 ``X123/Y46/RDCC4``
``control_clock``          55         PLL 1 CLKOP, VCO / 10      DCCA ``X67/Y0/TDCC0``
``left_clk``               240        pin H3                     DCCA ``X3/Y46/LDCC1``, ECLKSYNCB
                                                                 ``X0/Y47/ECLKSYNC0_BK6``
``capture_clock[1]``       120        left edge clock / 2        CLKDIVF ``X0/Y46/CLKDIV0``, DCCA
                                                                 ``X3/Y46/LDCC4``
``right_clk``              240        pin H24                    DCCA ``X123/Y46/RDCC3``, ECLKSYNCB
                                                                 ``X126/Y47/ECLKSYNC1_BK3``
``capture_clock[0]``       120        right edge clock / 2       CLKDIVF ``X126/Y46/CLKDIV1``, DCCA
                                                                 ``X123/Y46/RDCC1``
``clk_ref``                50         pin N6                     none, general routing to both PLLs
=========================  =========  =========================  =====================================

Note that synthesis numbers the word clocks the other way round from the top level,
so ``capture_clock[0]`` of the netlist is the right side's word clock.

PLL 0 takes its feedback from CLKOP, and CLKOP reaches the output edge clock on the
dedicated path from the corner PLL. The three flip-flops of the output reset
synchronizer are the only fabric registers on that clock, and they are clocked over
general routing, as is the feedback from CLKOP to CLKFB. The output word clock also runs the framer and the output FIFO's
read side.

Each forwarded clock enters on a PCLKT pin of its bank, but it reaches its
ECLKSYNCB through a DCCA and the primary network, not on the direct path, because
the start-up sequence of the side runs fabric registers on the forwarded clock and
nextpnr gives that net a global buffer. The capture training removes the extra
static delay, and the interface document budgets its drift. ``clk_ref`` reaches both
PLLs over general routing as well, which adds jitter that nothing budgets yet.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own
clock by a synchronizer. ``reset_sync`` has three stages and asserts its output as
soon as its input rises. The reset of a domain also clears the far side of every
handshake and dual-clock FIFO it takes part in, through a ``sync_bit`` that is asserted at
once and released on the far side's clock.

==================  ==========================================  ========================================
Domain              Synchronizer                                Asserted by
==================  ==========================================  ========================================
processing          ``clocks.proc_sync``, three stages          ``reset_n`` low or PLL 0 unlocked
SRAM                ``clocks.sram_sync``, three stages          ``reset_n`` low or PLL 0 unlocked
output edge         ``clocks.out_sync``, three stages           ``reset_n`` low or PLL 0 unlocked
output word         ``serializer.word_reset_sync``, two stages  the output edge reset
control             ``clocks.control_sync``, three stages       ``reset_n`` low or PLL 1 unlocked
control copy k      ``clocks.copy_reset[k].sync``, one each     ``reset_n`` low or PLL 1 unlocked
capture side        ``capture[side].side_reset_sync``, three    ``reset_n`` low, either PLL unlocked, or
                    stages on the side's word clock             the supervisor's ``side_reset_request``
==================  ==========================================  ========================================

The output edge reset also holds the output CLKDIVF in reset, so the word clock
stops while the output domain is reset and starts again from a known phase.

A capture side starts its clocks in a fixed order, because the edge clock, the
divider and the deserializers must count from the same edge. ``side_capture``
carries the side's reset to the forwarded clock through ``reset_crossing``, a
two-stage ``sync_bit``, and a small sequence on the forwarded clock then stops the
edge clock (ECLKSYNCB ``STOP``), resets the CLKDIVF and the IDDRX2F registers of the
four lanes, releases them and starts the edge clock again, eight forwarded-clock
cycles per step. The forwarded clock is the only clock that runs while the word
clock is stopped, and its sequence has no reset of its own. The supervisor holds a
side's reset while the side's clock is lost and for 100 us after it returns.

Each control copy has its own synchronizer, kept apart through synthesis, so an upset
in one releases or asserts only its own copy and the voters repair it. The control
unit also drives a ``soft_reset`` output (CONTROL bit 0), but the top level connects
it to no domain's reset, so at present that bit resets nothing outside the control
unit. The crossing check, which works from the netlist, finds no such crossing
either.
