===========================
Karoo-FDE interface
===========================

This is what is seen at the ports and the ring registers of ``karoo_fde``.
Every figure that a testbench needs is given here once. The arithmetic behind
the soft symbols is in the block plan.

Ports
=====

Every port except the clocks and resets is timed on one clock. Port budgets
count from the mean clock arrival at the registers.

======== ======================= ===== ===== ========= ==================================================
edge     port                    dir   width clock     meaning
======== ======================= ===== ===== ========= ==================================================
west     ``smp_valid``           in    1     clk       a sample pair is present
west     ``smp_block``           in    1     clk       with the first pair of every transform window
west     ``smp_last``            in    1     clk       with the strobe of a packet's last block
west     ``smp_mod``             in    2     clk       the block's modulation, valid with ``smp_block``
west     ``smp_i0``, ``smp_q0``  in    6     clk       earlier sample of the pair
west     ``smp_i1``, ``smp_q1``  in    6     clk       later sample of the pair
north    ``coef_valid``          in    1     clk       a beat is offered
north    ``coef_ready``          out   1     clk       the beat is taken when both are high
north    ``coef_first``          in    1     clk       with beat 0 of a load
north    ``coef_data``           in    48    clk       two 24-bit coefficients a beat
east     ``symN_valid``          out   1     clk       lane N carries a soft symbol (N = 0, 1)
east     ``symN_first``          out   1     clk       with data symbol 0 of a block
east     ``symN_last``           out   1     clk       with data symbol 447 of a block
east     ``symN_packet``         out   1     clk       with ``symN_first`` of a packet's first block
east     ``symN_mod``            out   2     clk       modulation of the block
east     ``symN_i``, ``symN_q``  out   8     clk       soft symbol
south    ``clk``, ``rst_n``      in    1               core clock and reset, active low
south    ``ring_clk``            in    1               ring clock
south    ``ring_rst_n``          in    1               ring reset, active low
south    ``ring_in``             in    1     ring_clk  serial data into the ring
south    ``ring_out``            out   1     ring_clk  serial data out of the ring
south    ``ring_shift``          in    1     ring_clk  shift the ring by one bit
south    ``ring_update``         in    1     ring_clk  apply the shifted configuration
south    ``ring_capture``        in    1     ring_clk  load status and configuration into the ring
south    ``scan_en``             in    1               scan enable
south    ``scan_in``             in    9     clk, ring chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
south    ``scan_out``            out   9     clk, ring tied low until scan is inserted
======== ======================= ===== ===== ========= ==================================================

All outputs come straight from registers on ungated clock leaves, except
``coef_ready``, which is its register ANDed with the core reset synchronizer
so that it falls in the first cycle in which ``rst_n`` is low.

Modulation codes are 0 for pi/2-BPSK, 1 for QPSK and 2 for 16QAM. Code 3 is
decided as 16QAM.

Samples
=======

A pair is taken in every cycle with ``smp_valid`` high. Each 512-sample
window is 256 pairs, the first carrying ``smp_block``, and the front end
places that strobe on guard chip 32 of the block's guard. ``smp_block`` is
read only with ``smp_valid`` high, and ``smp_mod`` and ``smp_last`` only with
both.

A packet starts at a strobe while no packet is open. Its blocks are counted
as 256 pairs each from there, and the input stage never realigns inside a
packet.

Cases where requests meet
-------------------------

=============================================== =========================================================
case                                            outcome
=============================================== =========================================================
strobe at pair 0 of a block                     normal; ``smp_mod`` and ``smp_last`` taken
strobe at any other pair of an open packet      pair kept as data of the current block, misalignment
                                                flag set, ``smp_last`` still taken (a 1 ends the packet
                                                when the current block completes, and a 0 cancels no
                                                earlier 1), ``smp_mod`` ignored
pair without a strobe while no packet is open   ignored, no flag
no strobe with pair 0 of a later block          block kept with the modulation of the previous block,
                                                misalignment flag set
``smp_last`` with a strobe                      packet ends when that block completes, then the flush
no pair for 128 cycles, packet open, pairs      time-out flag set, block completed with zero pairs one
of the current block already taken              a cycle, packet ends, then the flush
no pair for 128 cycles at a block boundary      time-out flag set, packet ends without a new block,
                                                then the flush
pairs while completing a block or flushing      discarded; a strobe among them sets the dropped flag
strobe while the coefficient set is invalid or  no packet starts, the pair is discarded and the dropped
no configuration was taken since a core reset   flag is set; the next strobe is tried again
=============================================== =========================================================

The time-out fires in the 128th consecutive cycle without a pair and sets the
time-out flag then. The first zero pair of a completed block enters in the
next cycle. Modulation
code 3 is decided as 16QAM with ``scale_qam16`` and is reported as 3 on
``symN_mod``.

The flush is 768 zero pairs, one a cycle, after the packet ends. A packet's
last block leaves the lanes within about 1,800 cycles of its last pair.

Gaps
----

The front end leaves at least 2,048 cycles between the last pair of a packet
and the first strobe of the next one. The worst case of the budget is a last
block that times out after one pair: 128 cycles of time-out, 255 zero pairs,
the 768 of the flush, about 600 for the engines to drain, and a 260-beat
coefficient load come to about 2,011 cycles.

Coefficient port
================

A load is 260 beats. Beat j below 256 carries the feedforward coefficients of
bins j (bits 23:0) and j+256 (bits 47:24). Beats 256 to 259 carry feedback
taps 1 to 8, two to a beat, the lower-numbered tap in bits 23:0. A
coefficient or tap has its 12-bit I in the low half and 12-bit Q in the high
half. Feedback taps are those of the received signal, unrotated, for every
modulation.

``coef_ready`` is high while the core is out of reset and no block of a
packet is between the input register and the last engine that uses the taps.
A load therefore always lands between packets. ``coef_ready`` falls in the
cycle after a strobe that starts a packet. A beat with ``coef_first`` taken in
the same cycle as that strobe wins, and the strobe is dropped.

The coefficient set is *valid* once all 260 beats of a load have been taken,
and becomes invalid at a beat with ``coef_first`` and at a core reset.

=============================================== =========================================================
case                                            outcome
=============================================== =========================================================
``coef_first`` on a taken beat                  load restarts at bin 0; if a load was under way it is
                                                discarded and the partial-load flag is set
beat without ``coef_first``, no load under way  taken and ignored, partial-load flag set
strobe on ``smp_block`` during a load, up to    no packet starts (dropped flag), the load goes on
and including the cycle of beat 259
packet in flight                                ``coef_ready`` low, nothing taken
core reset during a load                        ``coef_ready`` low from the first reset cycle, the set
                                                is invalid until a whole new load
=============================================== =========================================================

Soft symbols
============

Blocks go to the lanes alternately, block n on lane ``n mod 2``, where n
counts the valid blocks since the last core reset, over all packets. Each
block is 448 soft symbols, one a cycle with ``symN_valid`` high and no gaps.
``symN_first`` marks the first, ``symN_last`` the last, and ``symN_packet``
the first symbol of a packet's first block. ``symN_mod`` holds the block's
modulation for all its symbols. The demapper has no backpressure. When no
symbol is present, ``symN_valid`` is low and the other lane outputs keep
their last values, so ``symN_last`` stays high after a block's last symbol
until the lane's next symbol, and ``symN_first`` and ``symN_packet`` change
only together with a valid symbol. A core reset sets every lane output to 0.

Blocks overlap in time on the two lanes. A block leaves its lane no earlier
than after it has completely left the inverse transform, and the lanes keep
up with one block every 256 cycles.

Register ring
=============

The ring is a 64-bit shift register on ``ring_clk``. On a cycle with
``ring_shift`` high, ``ring_in`` enters bit 63, every bit moves down by one,
and bit 0, which drives ``ring_out``, falls off. ``ring_out`` always shows
bit 0. ``ring_update`` copies bits 57:0 into the shadow configuration.
``ring_capture`` loads the shadow configuration into bits 57:0 and the status
into bits 63:58. When more than one of these is high in a cycle, capture wins
over update, and update over shift. An update that loses to a capture is
ignored and does not set ``update_lost``.

======== ================= ========= ===================================================================
bits     field             reset     meaning
======== ================= ========= ===================================================================
8:0      ``fft_scale``     9'h155    bit s halves forward butterfly stage s+1 (bit 8 the combine)
17:9     ``ifft_scale``    9'h155    bit s halves inverse stage s+1 (bit 0 the split)
25:18    ``scale_bpsk``    8'd128    slicer scale A of pi/2-BPSK blocks and of the guard chips
33:26    ``scale_qpsk``    8'd91     slicer scale A of QPSK blocks
41:34    ``scale_qam16``   8'd40     slicer scale A of 16QAM blocks
57:42    ``guard``         16'h0000  guard chips 56 to 63, two bits each (chip 56 in 43:42); code c is
                                     the chip ``scale_bpsk * j^c``
58       ``pending``       0         a configuration transfer is under way
59       ``update_lost``   0         a ``ring_update`` came while a transfer was pending (sticky,
                                     cleared only by a ring reset)
60       ``misaligned``    0         a misplaced or missing strobe (sticky in ``clk``)
61       ``timeout``       0         a packet ended by the time-out (sticky in ``clk``)
62       ``partial_load``  0         a coefficient load was cut short or a stray beat came (sticky)
63       ``dropped``       0         a strobe was discarded (sticky in ``clk``)
======== ================= ========= ===================================================================

Bits 63:58 are read-only. They shift like the others, but only a capture
gives them meaning.

The reset values are not an operating configuration. Their scales fit a unit
symbol at 128 transform-word units, and every guard chip is code 0. The
transforms equalize a unit symbol to 96 units (the block plan, Word lengths),
so with the reset scales every decision is 4/3 too large, the feedback
cancels 4/3 of each tap's share and the 16QAM thresholds sit at 80 instead of
60. For that operating point the scales are 96, 68 and 30 (96, 96/sqrt(2) and
96/sqrt(10), rounded), and the guard field must be written with the guard's
chips 56 to 63. The project's cases use 67 for ``scale_qpsk``, rounded down to
an odd value so that the engines' products of scale and tap also exercise
their lowest bit.

Configuration transfer
----------------------

The ring holds its shadow configuration steady and toggles a request, which
the core synchronizes. The core compares the synchronized request with its
acknowledge. While they differ and no packet is in flight (``coef_ready``
would be high), the core takes the shadow configuration into its own copy,
clears its sticky flags, except one raised in that same cycle, and sets its
acknowledge equal to the request. A transfer that meets a packet's first
strobe lands before or after that packet, and a packet always runs with one
configuration. The ring synchronizes the acknowledge back, and ``pending`` is
high while the request and the acknowledge seen by the ring differ, and
during the three start-up cycles after a ring reset. While ``pending`` is high
the ring ignores ``ring_update`` and sets ``update_lost``.

* The end of a ring reset starts a transfer of the reset values. The ring
  waits three ``ring_clk`` cycles for the acknowledge synchronizer to settle,
  then sets the request to the complement of the acknowledge that it sees.
* The end of a core reset requests a transfer. The core resets its
  acknowledge to 0 and holds a request line to the ring high until it has
  taken a configuration. The ring answers that line, once it and no pending
  transfer have been seen for two ``ring_clk`` cycles, by toggling its
  request with the shadow unchanged.

A transfer therefore ends with equal copies in both domains, whichever domain
was reset alone.

With no packet in flight the crossings take the cycles below. Where two
figures are given, the later one allows for a synchronizer that resolves a
cycle late.

============================================= ============================================================
from                                          to
============================================= ============================================================
the ``ring_clk`` edge that registers          the core's take, on the 5th or 6th ``clk`` edge after it
``ring_update``
the core's take                               the first capture that reads ``pending`` 0, on the 3rd or
                                              4th ``ring_clk`` edge after the take
the ``clk`` edge that registers a flag's      the flag set in the core, on the 2nd ``clk`` edge after it,
cause at the pins                             or on the 1st for ``partial_load``
the flag set in the core                      the first capture that shows it, on the 3rd or 4th
                                              ``ring_clk`` edge after that
============================================= ============================================================

At the func clocks a take lands within 7 ns of its update, before the next
``ring_clk`` edge, so a capture on the 3rd ``ring_clk`` edge after an update
reads ``pending`` 0. A flag is set in the core within 2.3 ns of the edge that
registers its cause, and every capture from the 4th ``ring_clk`` edge after
that edge shows it. A synchronizer resolves late only when its input changes
close to its clock edge, and both figures already allow for that.

Resets
======

Both resets are active low and asynchronous to assert. Each is synchronized
in its own domain and released on the second clock edge after the pin rises.

========================= ====================================================================================
reset                     what it does alone
========================= ====================================================================================
``rst_n`` (core)          ``coef_ready`` falls at once. The input stage, transforms, block buffers and
                          engines return to idle, block numbering restarts at lane 0, the lanes go quiet,
                          the coefficient set becomes invalid, the core's configuration returns to the
                          reset values and its sticky flags clear. After the reset the input stage drops
                          strobes until the core has taken a configuration and a whole coefficient load
                          has landed. The core may need the ring to answer its request before it can take
                          a configuration, so ``ring_clk`` must run, and ``ring_rst_n`` be high, after a
                          core reset, or no packet starts. The ring is not disturbed.
``ring_rst_n`` (ring)     chain, shadow configuration and ``update_lost`` return to the reset values. The
                          core is not disturbed. A packet in flight, or one that starts before the
                          start-up transfer has landed, runs with the configuration that the core last
                          took, whole. The core takes the reset values once no packet is in flight.
========================= ====================================================================================

Minimum lengths. ``rst_n`` must be low for at least 64 ``clk`` cycles and at
least 4 ``ring_clk`` cycles, so that the reset reaches every gated register,
clears the engines' pipelines, and the ring sees the core's acknowledge
return to 0 before the core runs again. ``ring_rst_n`` must be low for at
least 4 ``ring_clk`` cycles. The two may overlap in any way. Datapath
registers and macro contents are not reset, so a block in flight at a core
reset is lost, and a packet must start again after it.

The first cycle after a reset ends already accepts a transfer. A coefficient
beat may be taken in the first ``clk`` cycle after the core reset
synchronizer releases, that is two ``clk`` edges after ``rst_n`` rises. The
ring shifts and captures from the first ``ring_clk`` cycle after its own
synchronizer releases, but ``pending`` stays high until the start-up transfer of the reset
values has completed, so an update in that window is lost and sets
``update_lost``.
