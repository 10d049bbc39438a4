====================
Plan review findings
====================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
comes with a failing case worked through the plan. A second review, also from
the plan and the requirements alone, added the cases R2-1 to R2-6. The fixes
are part of the block plan and the interface specification. The last column
names the testbench run or flow run that covers each finding. Runs are the
testbench's plusargs entries (``test=...`` or ``case=...``).

First review
============

===== ======== ============================================ ============================================ ==============================
id    severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
DR-1  serious  A flush that stops when the last block        The flush is three whole blocks of zero      every ``case=`` run with two
               leaves the inverse transform leaves every     pairs (768) with an invalid tag, which       or more packets (``workload``,
               counter at phase p, so the next packet is     covers any pipeline depth under 256          ``odd_packets``)
               cut in the wrong place                        advances
DR-2  serious  Data symbol 0 of a QPSK block needs tap 1     The history holds data decisions only, the   ``case=bpsk_guard``,
               times guard chip 63, which is no QPSK         guard's contribution to data symbols 0 to 7  ``case=workload``
               point; with b1 above 0.92 the first decision  is precomputed per block, and tap 1 of
               is wrong without noise                        symbol 0 uses chip 63 directly
DR-3  serious  Derotated pi/2-BPSK with unrotated taps       The port carries unrotated taps, and on      ``case=bpsk_guard``
               leaves a residual of -1.1 against a decision  pi/2-BPSK blocks the engine rotates tap i
               distance of 1.0                               by (-j)^i
DR-4  serious  A window that starts at guard chip 0 mixes    ``smp_block`` sits on guard chip 32, so the  ``case=dispersive``
               the previous block's last symbol into window  window holds 32 guard chips on each side
               sample 0 (error 0.54 in 16QAM)                and is circular
DR-5  moderate Tap 3 has the same one-cycle path as tap 2,   Taps 2 and 3 are each one product select     every ``case=`` run
               so a sum that pipelines taps 3 to 8 arrives   and one add in the cycle after the decision
               late or uses a stale decision                 
DR-6  serious  Two ring updates around a core take load a    Acknowledge toggle and a pending bit;        ``test=core_reset``,
               mix of both words; a ring reset after two     updates ignored and flagged while pending;   ``test=ring_reset``
               updates leaves the two copies different       transfers at the end of each reset
DR-7  serious  ``rst_n`` falling at beat 99 takes beats 100  ``coef_first`` marks beat 0, the reset       ``test=coef_port``
               and 101 during reset and puts every later     synchronizer asserts asynchronously so
               load out of step                              ``coef_ready`` falls at once, and a partial
                                                             load is discarded and flagged
DR-8  moderate A late last strobe with ``smp_last`` leaves   The input stage never realigns inside a      ``case=misaligned``
               the packet open and the port closed           packet, flags a misplaced strobe, ends the
                                                             packet on ``smp_last`` with any strobe, and
                                                             times out
DR-9  moderate After an odd-length packet the next one       ``symN_packet`` marks the first symbol of a  ``case=odd_packets``
               starts on lane 1 and the demapper cannot      packet's first block
               find its start
DR-10 serious  Macro rows with 8 um pin channels are         Rows redrawn at 46.8 and 74.2 um, bands at   floorplan check in CI
               longer than planned and the inverse band      no more than 55% local density, ``clk``
               reached 67% local density                     clear of the macros
DR-11 serious  The engine's candidate cycle with the tap 1   The shared sum is compared against           placement timing, ``runs/``
               subtract comes to about 1,230 ps against      per-block constants (thresholds plus tap 1
               1,076 ps                                      times each candidate)
DR-12 serious  Cells and area counted 50,000 twice, so       Placed cells are budgeted as synthesized     cell counts in ``runs/``
               utilization reaches 57% on the outline        plus about 6,000, and ``WORD_BITS`` is set
                                                             from the placed count
DR-13 moderate Far ``smp_`` registers can sit 60 ps late in  Port registers on ungated leaves within      sign-off clock check (after
               a tree that meets the 80 ps skew limit        55.6 ps of the mean arrival, sign-off's      the clock tree)
                                                             limit
DR-14 moderate ``WORD_BITS`` of 12 needs a 48-bit 32-word    The range is 10 to 11 with the customer's    none needed (a sizing rule)
               register file that the kit lacks              macros
===== ======== ============================================ ============================================ ==============================

Second review
=============

===== ======== ============================================ ============================================ ==============================
id    severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
R2-1  serious  A packet that stops on a block boundary       The time-out runs from the packet's first    ``case=timeout_boundary``
               without ``smp_last`` never ends, so the port  strobe until it ends, and at a boundary it
               stays closed and the next packet continues    ends the packet without adding a block
               it
R2-2  serious  A load cut short by a packet or a reset has   The set is invalid from ``coef_first`` to    ``test=coef_port``
               already overwritten the only coefficient RAM  beat 259 and after a core reset, strobes
                                                             are dropped while it is invalid or loading,
                                                             and stray beats are taken and ignored
R2-3  moderate One missing pair on the last block delays     The time-out is 128 cycles, so the worst     ``case=timeout_inside``
               the port past the 2,048-cycle gap, so the     case comes to about 2,011 cycles
               next packet uses old coefficients
R2-4  serious  A core reset cannot reach counters behind     The core reset is ORed into every            ``test=core_reset``, ``test=reset_sweep``
               closed clock gates, so the transforms stay    functional clock gate's enable, and the
               out of phase forever                          minimum reset length covers it
R2-5  serious  A ring reset during a packet, with request    After a ring reset the request is set to     ``test=ring_reset``
               and acknowledge at 1, loses the transfer or   the complement of the settled acknowledge,
               leaves it pending forever                     and the core compares levels
R2-6  serious  A packet right after a core reset runs on     The input stage drops strobes until a        ``test=core_reset``, ``test=reset_sweep``
               reset configuration and blocks the transfer   configuration has been taken after the
               that would correct it                         reset
===== ======== ============================================ ============================================ ==============================

Found during design
===================

These came up while the units were written and checked, by reasoning rather
than from a failing run.

===== ======== ============================================ ============================================ ==============================
id    severity failing case                                 fix                                          covered by
===== ======== ============================================ ============================================ ==============================
D-1   moderate A ring reset that lands while a transfer      The core takes the shadow only when two      ``test=take_window`` of the ring
               waits for a packet to end changes the shadow  successive samples, taken while the request  bench (``tb/fde_ring_tb.sv``),
               under a held request, so the core can catch   is seen, agree                               which writes the shadow between
               a mix of old and reset values                                                              the core's samples
D-2   moderate A coefficient beat and a packet strobe in     The strobe is judged against the port state  ``test=coef_port``
               the same cycle were resolved at the input     as it stood at the pins, and ``coef_ready``
               register, a cycle after the pins, so a beat   falls in the cycle after a starting strobe
               in the next cycle was taken and the packet
               was lost
===== ======== ============================================ ============================================ ==============================

