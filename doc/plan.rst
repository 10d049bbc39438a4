=====================
Karoo-FDE block plan
=====================

Karoo-FDE equalizes one spatial stream of a 60 GHz single-carrier receiver.
It takes two 6-bit complex samples per cycle from the front end, transforms
each 512-sample block to the frequency domain, multiplies every bin by its
MMSE feedforward coefficient, transforms back, and hands the equalized blocks
alternately to two decision-feedback engines. Each engine cancels eight
postcursor taps and streams one soft symbol per cycle to the demapper.

The block is one flat hardened level, ``karoo_fde``, built on ASAP7 at
900 MHz (1.111 ns) with the approved cell list. The baseband top places two
copies. This document is the specification. The ports, the register ring and
the behaviour seen at them are in the interface specification, and the
findings of the plan's review are in "Plan review findings".

Data flow
=========

Data moves west to east through one pipeline.

.. code-block:: text

   smp_* --> fde_input --> u_fft --> fde_coef_mult --> u_ifft --> fde_block_buffer --> u_dfe0 --> sym0_*
                |                         ^                                        \-> u_dfe1 --> sym1_*
                |                  fde_coef_load <-- coef_*                              ^
                +-- block tags -----------------------------------------------------------+
   ring_* <--> fde_ring (ring_clk) <==> configuration and status (clk)

The forward transform, the coefficient multiply and the inverse transform
advance together, and only when a sample pair enters the forward transform.
We call such a cycle an *advance*. Gaps in ``smp_valid`` therefore stall the
whole chain without breaking the block structure, and every unit of the chain
has a fixed latency counted in advances. Each of these units is clocked
through its own clock gate, enabled on the advance (and during reset, see
`Resets`_), so in advance time it behaves exactly like a free-running
pipeline.

Units
-----

===================== ====================== =========================================================
unit                  module (instance)      job
===================== ====================== =========================================================
input stage           ``fde_input``          registers samples, owns the framing, times out, flushes
forward transform     ``fde_fft`` (u_fft)    512-point transform of each block, bins in pairs
coefficient multiply  ``fde_coef_mult``      bins k and k+256 times their coefficients
coefficient load      ``fde_coef_load``      the valid/ready port, coefficient RAM and feedback taps
inverse transform     ``fde_fft`` (u_ifft)   512-point inverse transform, samples 2m and 2m+1
block buffers         ``fde_block_buffer``   three rotating buffers, block tags, engine hand-off
engines               ``fde_dfe_engine``     decisions and soft symbols, 448 a block
register ring         ``fde_ring``           ring_clk chain, configuration and status crossings
wrappers              ``fde_ram_2p``,        every macro, clock gate and synchronizer
                      ``fde_ram_1p``,
                      ``fde_clock_gate``,
                      ``fde_sync``,
                      ``fde_reset_sync``
===================== ====================== =========================================================

Word lengths and number formats
===============================

Every value is two's complement. A complex value is a pair (I, Q) of equal
width, I in the low half of a packed word.

================================ ======================== ==========================================
quantity                         width                    scale
================================ ======================== ==========================================
input sample                     6 bits                   enters at the top of the transform word
transform word ``WORD_BITS``     10 bits (11 allowed)     full scale is 2^(WORD_BITS-1)
twiddle factor                   10 bits                  1.0 is 256
feedforward coefficient          12 bits                  1.0 is 1024
feedback tap                     12 bits                  1.0 is 1024
slicer scale (per modulation)    8 bits, unsigned         in transform-word units
engine sum                       16 bits                  transform-word units, never overflows
soft symbol                      8 bits                   engine sum shifted right by WORD_BITS-8
================================ ======================== ==========================================

``WORD_BITS`` was planned at 11 and is set to 10 by the sizing rule (see
`Size`_). The 32-slot register file is 46 bits wide and a word holds two
complex samples (4 x ``WORD_BITS`` bits), so 11 is the largest length that
the customer's macros allow, and 12 would need a 48-bit register file that
the kit does not have. At 10 bits a unit symbol is equalized to 96
transform-word units (3/16 of full scale), which leaves the same relative
headroom that 192 units left at 11 bits.

Common operations
-----------------

These definitions are used throughout, in the RTL and in the reference model.

* ``sat(v, n)`` clamps v to [-2^(n-1), 2^(n-1)-1].
* A *halving* is an arithmetic shift right by one (floor). No rounding is
  added, because the halving sits in the one-cycle feedback loops of the
  short delay stages.
* ``round(v, f)`` is ``floor((v + 2^(f-1)) / 2^f)``, that is round half up.
* A butterfly of a and b gives a+b and a-b, computed exactly in
  ``WORD_BITS``+1 bits, then halved if the stage's scaling bit is 1, then
  saturated to ``WORD_BITS`` per component.
* A twiddle multiply of x by w gives ``sat(round(x*w, 8), WORD_BITS)`` per
  component, where x*w is the exact complex product. A twiddle of 1 (256, 0)
  therefore passes x unchanged, and an implementation may bypass it.
* The twiddle for exponent e of an N-point transform is
  ``(floor(256 cos(2 pi e/N) + 0.5), floor(-256 sin(2 pi e/N) + 0.5))`` in the
  forward transform, and its conjugate, ``(floor(256 cos(2 pi e/N) + 0.5),
  floor(256 sin(2 pi e/N) + 0.5))``, in the inverse one.

Input stage
===========

A pair (x[2m], x[2m+1]) enters the forward transform on every advance. The
6-bit input v becomes ``v * 2^(WORD_BITS-6)``. The input stage counts 256
pairs a block from a packet's first strobe and never realigns inside a
packet. The front end places ``smp_block`` on guard chip 32, so a 512-sample
window holds the last 32 chips of the block's guard, its 448 data symbols and
the first 32 chips of the next guard. The window is then circular for channel
spread of up to 32 chips on either side of the main path.

A packet ends when the block whose strobe carried ``smp_last`` completes, or
when no pair has arrived for 128 cycles while the packet is open (the
*time-out*). The time-out runs from the packet's first strobe until the
packet ends, so it also fires between two blocks. On a time-out inside a
block the input stage completes the block with zero pairs, one a cycle. On a
time-out at a block boundary no block is added. Either way the packet ends
and the time-out flag is set.

After a packet ends the input stage pushes three whole blocks of zero pairs
(768 advances, one a cycle), the *flush*. Flush blocks carry an invalid tag
and are never written to a block buffer. The flush brings the packet's last
block out of the inverse transform for any pipeline depth under 256 advances
and leaves every sequence counter at phase 0.

Every 256th advance, counted from reset, starts a block, and the input stage
pushes a *block tag* for it: whether the block is valid (a data block of a
packet) or a flush block, whether it is the packet's first block, and its
modulation. The block buffer pops the tag when the block's first sample
leaves the inverse transform, so no unit needs to know the latency of
another.

Forward transform
=================

The forward transform is the 512-point DFT
``X[k] = sum x[n] W512^(nk)``, with ``W_N = exp(-j 2 pi/N)``, computed as two
lockstep 256-point transforms, of the even samples (path E) and of the odd
samples (path O), and a radix-2 combine.

Each path is a radix-2^2 single-path delay-feedback (SDF) pipeline of eight
butterfly stages with feedback delays of 128, 64, 32, 16, 8, 4, 2 and 1. For
a stage with delay D, the input stream is taken in groups of 2D values. The
first D values of a group (a) go into the delay. While the next D values (b)
arrive, the stage emits a+b and stores a-b, which it emits while the first
half of the next group arrives. The output stream therefore holds, in place,
the sums then the differences of each group, one group late.

Within a block, stream position p (0 to 255, the position of a value within
its block in the stream at that stage) decides the trivial and twiddle
multiplies:

* Stages 2, 4, 6 and 8 (delays 64, 16, 4 and 1) multiply their second-half
  input b by -j in groups where the position bit above the group bit is 1
  (bits 7 and 6 set for delay 64, bits 5 and 4 for 16, bits 3 and 2 for 4,
  bits 1 and 0 for 1). The -j is folded into the butterfly, so the sum is
  (aI + bQ, aQ - bI) and the difference (aI - bQ, aQ + bI), before halving
  and saturation. No negation overflows.
* After stages 2, 4 and 6 a twiddle multiply is applied to the stream. After
  stage 2 the factor at position p is ``W256^(n*e)`` with ``n = p mod 64`` and
  e taken from ``[0, 2, 1, 3][p >> 6]``. After stage 4 it is
  ``W256^(4*n*e)`` with ``n = p mod 16`` and ``e = [0, 2, 1, 3][(p >> 4) mod 4]``.
  After stage 6 it is ``W256^(16*n*e)`` with ``n = p mod 4`` and
  ``e = [0, 2, 1, 3][(p >> 2) mod 4]``.

Stage 1 to 8 each halve according to bits 0 to 7 of the forward scaling
schedule ``fft_scale``. The output of each path at position p is bin
``k = bitrev8(p)`` of its 256-point transform.

The combine stage takes E[k] and O[k] together and gives
``X[k] = E[k] + t`` and ``X[k+256] = E[k] - t`` with ``t`` the twiddle
multiply of O[k] by ``W512^k``, as a butterfly halved by bit 8 of
``fft_scale``. The forward transform therefore delivers the bin pair
(X[k], X[k+256]) on every advance, k in bit-reversed order.

Delays of 128, 64 and 32 live in the register files, one word holding the two
paths' values of the same slot, so one read and one write per advance serve
both paths. Delays of 16 and fewer are flip-flops. A register-file delay line
is a circular buffer whose read address leads the write address by the
loop's latency, so it never reads and writes one address on the same edge.

Coefficient multiply
====================

Bins k and k+256 are multiplied by their feedforward coefficients C[k] and
C[k+256], read from the coefficient RAM at address k:
``Y[k] = sat(round(X[k]*C[k], 10), WORD_BITS)`` per component. The RAM is
read in advance time, and it is written only by the coefficient load, which
happens while the chain is idle (see the interface specification).

Inverse transform
=================

The inverse transform computes ``x[n] = sum Y[k] W512^(-nk)`` with the mirror
structure. A split stage first forms, for each bin pair,
``E'[k] = Y[k] + Y[k+256]`` and ``D[k] = Y[k] - Y[k+256]`` as a butterfly
halved by bit 0 of ``ifft_scale``, then ``O'[k]`` as the twiddle multiply of
D[k] by the conjugate twiddle of exponent k (512 points). E' and O' then run
through two lockstep 256-point decimation-in-time SDF pipelines that take
bit-reversed input and give natural-order output, so the inverse transform
delivers the sample pair (x[2m], x[2m+1]) on every advance, m from 0 to 255.

The decimation-in-time pipeline is the forward path's flow graph transposed
and conjugated. Its stages run in the reverse order, with delays 1, 2, 4, 8,
16, 32, 64 and 128, halved by bits 1 to 8 of ``ifft_scale``. Each stage is
the same in-place butterfly on groups of 2D values. Its trivial multiply is
applied to the difference output instead of the second input: stages with
delays 1, 4, 16 and 64 multiply the difference by +j where the position bits
named above are set, folded as ``(bQ - aQ, aI - bI)`` before the halving and
saturation. The conjugate twiddles
are applied to the stream after the stages with delays 2, 8 and 32 (before
the stages with delays 4, 16 and 64), at the same positions and exponents as
in the forward path.

Block buffers and lanes
=======================

Three single-port 256x64 buffers rotate. The inverse transform writes sample
pair m of a valid block to word m of the next free buffer, and the block goes
to engine ``n mod 2``, where n counts valid blocks since reset over all
packets. The engine reads window positions 32 to 479 (words 16 to 239), one
symbol a cycle, position 2w in the low half of word w. A buffer is written
over at least 256 cycles and read over 448, so three buffers cover one
writer and two readers with 64 cycles of margin. Each buffer is owned by
exactly one agent at a time (the writer, engine 0 or engine 1), so its single
port is never shared.

Decision-feedback engines
=========================

Each engine decides the 448 data symbols of a block, one a cycle.

Arithmetic
----------

Let y[t] be the equalized sample of data symbol t (window position 32+t),
A the slicer scale of the block's modulation, B_i the feedback taps
(i = 1 to 8) and g[c] (c = 56 to 63) the known guard chips, each
``scale_bpsk * j^code``.

For QPSK and 16QAM the engine works on the received signal. For pi/2-BPSK it
works in a derotated frame: ``y'[t] = (-j)^(t mod 4) y[t]``, taps
``B'_i = (-j)^(i mod 4) B_i`` and guard chips
``g'[c] = (-j)^((c - 64) mod 4) g[c]``, all exact swaps and sign changes.
The history h[m] is the decision of data symbol m for m >= 0, and guard chip
64+m for m < 0. The engine sum is

``z[t] = y[t] - sum over i = 1..8 of P_i(h[t-i])``

where ``P_i(c) = round(B_i * c, 10)`` per component, from the exact complex
product. Each product is rounded on its own, so the sum is the same however
the engine orders it. z never exceeds 16 bits.

The slicer decides each axis of z separately, with a tie going up:

============= ==================================== ================================
modulation    decision per axis                    points
============= ==================================== ================================
0 pi/2-BPSK   I: +A if zI >= 0, else -A. Q: 0      {-A, +A}
1 QPSK        +A if z >= 0, else -A                {-A, +A} per axis
2 16QAM       -3A below -2A, -A below 0,           {-3A, -A, +A, +3A} per axis
              +A below 2A, +3A from 2A
3             decided as 16QAM                     as 16QAM
============= ==================================== ================================

The soft symbol is ``sat(z >> (WORD_BITS-8), 8)`` per component, derotated for
pi/2-BPSK.

Loop structure
--------------

The decision for symbol t must pass through tap 1 into the decision for
symbol t+1 within a cycle, and it also fans out to all eight taps. We close
the loop by speculation. In the cycle before symbol t is decided, the engine
forms the shared sum ``s[t] = y[t] - sum over i = 2..8 of P_i(h[t-i])`` once
and compares it against per-block constants, the slicer thresholds plus
``P_1(c)`` for each candidate c of the previous decision (2, 4 or 16
candidates). In the decision cycle only a select by the registered previous
decision remains. Taps 2 and 3 each consume a decision one cycle after it is
made, as one product select and one add, and taps 4 to 8 sit in a pipelined
sum. The constants, the candidate products of every tap and the guard's
contribution to data symbols 0 to 7 are worked out in the engine's idle
cycles before each block. The tap 1 term of data symbol 0 uses guard chip 63
directly.

Timing budget of the loop
-------------------------

The review measured the unstructured loop at about 905 ps at light load and
1,230 ps with real fan-out and derate, against 1,076 ps (the period less the
35 ps uncertainty). Structured as above, the candidate cycle holds a product
select, one three-operand add and the comparisons, and the decision cycle a
16-to-1 select per axis and the register fan-out. The decision register is
duplicated for its consumers and kept through synthesis.

Register ring and configuration
===============================

The ring runs on ``ring_clk`` and holds the configuration (scaling schedules,
slicer scales and guard chips) and the status. Configuration reaches the
core through a qualified crossing with a toggle request and an acknowledge,
and the core takes it only while no packet is in flight. The full protocol,
the register map and the resets are in the interface specification.

Clocks and resets
=================

``clk`` drives everything but the ring. ``ring_clk`` drives the ring's chain
and shadow registers and is asynchronous to ``clk``. In the ``shift`` mode
both clocks run at 100 MHz and every scan flop takes its scan input. There is
no clock divider, mux or generated clock.

Clock gates are ``ICGx*`` cells of RVT or LVT behind ``fde_clock_gate``, with
the test enable on ``scan_en``. Each transform has one on its advance. The
coefficient multiply has one on the advance and one for its RAM, which also
opens for coefficient writes. Each engine has one for its datapath, open
while it holds a block, and one for its per-block tables, open only during
setup. The functional enable of every gate is ORed with the
synchronized core reset, so a reset reaches the control state behind a closed
gate.

Resets
------

Each reset enters a two-flop synchronizer in its own domain that asserts
asynchronously and releases synchronously (``DFFASRHQNx1``, RVT, kept out of
the scan chains). Its output is a synchronous reset everywhere else, because
ASAP7's scan flops have no asynchronous reset, and it also forces
``coef_ready`` low at once. Datapath registers and macros are not reset, only
control and valid state. Reset lengths and the behaviour of a reset of one
domain alone are given in the interface specification.

Scan
----

Every flop but the four reset synchronizer cells is a scan flop
(``SDFH*``), swapped in by the flow after the floorplan. Eight chains on
``clk`` of about 1,860 flops each run through bands from west to east,
snaking north and south so that both ends sit near the scan pins on the
south edge. Chain 8 holds the 140 ``ring_clk`` flops. No chain ends on a
synchronizer's first stage. The scan flops have only an inverted output, so
a chain of odd length inverts. In ``shift`` both clocks run at 100 MHz, and
the clock gates pass every edge through their test enable.

Memories
========

=================================== ========================= ===== =====================================
use                                 macro                     count word
=================================== ========================= ===== =====================================
transform delay, 128 slots          ``fakeregfile_128x64``    2     two complex samples, 40 of 64 bits
transform delay, 64 slots           ``fakeregfile_64x64``     2     as above
transform delay, 32 slots           ``fakeregfile_32x46``     2     as above, 40 of 46 bits
feedforward coefficients            ``fakeram_256x64``        1     C[k] and C[k+256], 48 of 64 bits
block buffers                       ``fakeram_256x64``        3     two equalized samples, 40 of 64 bits
=================================== ========================= ===== =====================================

Every macro sits behind ``fde_ram_2p`` or ``fde_ram_1p``. Every macro input
comes from a register and every read is registered next to the macro in the
following cycle. The kit ships only a typical timing view of these macros, and
its model of the register files has other ports, so the project keeps its own
models of them (``rtl/macros``). Figures that rest on the typical view are
estimates. The macros' read data holds until the next read.

Size
====

The customer estimates about 50,000 placed cells, and our first estimate was
17,000 cells a transform, 4,000 for the multiply, 6,800 an engine, 3,000 for
the input, buffers, ring and control, and about 6,000 of hold buffers and
clock tree, about 60,000 placed cells. Trial synthesis came out at about
twice that, so the planned size is corrected here.

=============================== ============ =========== ====================
run                             synthesized  placed      flops
=============================== ============ =========== ====================
``WORD_BITS`` 11, trial 1       114,866      117,925     not counted
``WORD_BITS`` 10, trial 2       109,045      114,040     13,894
``WORD_BITS`` 10, trial 5       123,010      127,502     14,991
full pass 1, routed             123,010      125,396     14,991
release 1.0, routed             123,010      126,313     14,991
release 1.1, routed             123,010      126,315     14,991
=============================== ============ =========== ====================

Trial counts include 5,454 tap cells and the 10 macros. The routed count is
sign-off's, which leaves taps, fill and decap out and includes the clock
tree and the hold buffers. Trial 2 also has
the engines' setup clock gate, which removed about 3,500 cells an engine,
so the word length itself moved the count by only a few percent. The sizing
rule sets ``WORD_BITS`` to the length that comes nearest 50,000 placed cells,
which is 10. By unit, trial 2 holds about 33,000 gates a transform (of which
seven twiddle multipliers take about 19,500), 18,000 an engine (3,200 flops
each, most of them the per-block tables of candidate products and
thresholds), 7,700 for the coefficient multiply, and the rest for input,
buffers, ring and control. The planned size is therefore about 110,000
synthesized cells, 115,000 placed before the clock tree and about 120,000
after it with hold buffers. The figures come from the flow's synthesis and
placement reports, recorded in ``runs/``. Trial 5 adds the engines'
restructured candidate comparisons (about 2,700 cells an engine) and the
coefficient register of the multiply, so the planned size is now about
125,000 synthesized cells and 130,000 placed after the tree and hold
buffers.

Floorplan
=========

The outline is a rectangle of 1.6:1, long side west to east. Trial 2 placed
13,195 um2 of standard cells and taps, and the macros take 4,043 um2. With
about 1,500 um2 more for the clock tree and hold buffers, 53% utilization
needed a core of 237.6 by 148.5 um (35,284 um2), inside a margin of 1.08 um.
Trial 5, with the restructured engines, places 14,846 um2 in that core,
53.5% before the tree.
The outline is fixed at RTL freeze from the scan-inserted netlist (see RTL
freeze below). The region table below was drawn for the first estimate's core of 191 um, and
the macro and pin scripts stretch its x positions in proportion to the core
width (by 1.251 for the present core).

RTL freeze
----------

The RTL is frozen at commit ce5cf29, the last change to ``rtl/``. The first
full pass to GDS called for no further RTL change. The scan-inserted netlist
of that RTL places 14,846 um2 of cells and taps beside 4,043 um2 of macros,
53.5% of the first full pass's core of 237.6 by 148.5 um. The outline is
fixed at 53% of that netlist: a core of 553 rows by 4,424 sites, 238.896 by
149.31 um (1.600:1, 35,670 um2, 52.96%), inside a die of 241.056 by 151.47 um
(36,513 um2) with a margin of 1.08 um.

Every macro has its pins on its west edge in M4, as 24 nm stubs on the M4
track pitch of 48 nm. A macro therefore sits up to one pitch inside its core
edge, where its pins lie on the tracks, or the router finds no way in. In R0
or MY the pin edge stays upright, and each macro needs a channel of at least 8 um on its pin side
for its registers and hold buffers. A row of the three register files of one
transform is then 8.36 + 8.36 + 6.08 + 3 x 8 = 46.8 um long, and the row of
block buffers 3 x (16.72 + 8) = 74.2 um.

======================= ===============================================================
region (x from west)    contents
======================= ===============================================================
0 to 60 um              input stage and forward transform, its register files on the
                        north edge at x 2 to 49
60 to 100 um            coefficient multiply and load, the coefficient RAM on the
                        north edge under the ``coef_`` pins
100 to 155 um           inverse transform, its register files on the north edge at
                        x 105 to 152, the block buffers on the south edge at x 80 to 154
155 to 191 um           engine 0 in the north half, engine 1 in the south half
======================= ===============================================================

The ``smp_`` pins are centered on the west edge, the ``coef_`` pins on the
north edge above the coefficient RAM, ``sym0_`` on the north half and
``sym1_`` on the south half of the east edge, and the clocks, resets, ring and
scan pins on the south edge clear of the block buffers, the ``clk`` pin at
about x 65.

Power grid
----------

The IR-drop limit is 3% a rail, and we design for 2.6% (18 mV at the typical
corner's 0.7 V). The currents that the grid carries are those of full pass 1
at the typical corner on the workload, with the specification's static macro
figures added to each macro's own power. The specification sets its targets
at the slow corner, where 3% is 18.9 mV of 0.63 V, and sign-off takes the
drop there. On release 1.0's database it is 1.07% at the slow corner and
0.98% at the typical one, and on release 1.1's 1.07% at the slow corner.

============================ ========== ==========================================
load                         power      current
============================ ========== ==========================================
register file, each          3.4 mW     4.9 mA, 2.2 mW of it its own and 1.2 mW
                                        the specification's
block buffer RAM, each       4.55 mW    6.5 mA, 2.55 and 2.0 mW
standard cells               18.3 mW    26 mA over 35,700 um2, 0.7 uA a um2
============================ ========== ==========================================

The register files set the grid. Each draws about 5 mA through its M4 pins
over a footprint only 6 to 8 um wide. Full pass 1's grid crossed such a
file with one or two M5 straps of 0.12 um, 3.9 ohm a um, which ran up to
10 um to the M8 mesh. Half the file's current over that run alone drops
about 20 mV, and sign-off measured 24 mV there. The grid is therefore built
so that no narrow strap carries a macro's current far.

===== =========================== =========== ==========================================
layer use                         width, um   pitch, um
===== =========================== =========== ==========================================
M1    rails on every row          0.018       0.54 (the row pair)
M2    rails over M1               0.018       0.54
M5    straps over the cells       0.12        5.4
M5    straps over each macro      0.12        1.08, so a register file meets five
                                              or more of each net
M6    straps                      0.288       5.4, so no M5 run exceeds 2.7 um
M7    straps                      0.544       10.8
M8    mesh                        1.6         10.8
M9    mesh and supply pins        1.6         10.8
===== =========================== =========== ==========================================

Every via connects neighbouring strap layers only, as an array whose cut
pitch meets the deck's via spacing: 80 nm on V6 and V7, 114 nm on V8. A via
stack from M5 straight to M8 left M6 pads taller than the 640 nm that M6
may be, and broke V7's enclosure, in full pass 1. Over a register file the
M5 straps carry at most about 0.2 mA each over 2.7 um, the M6 straps about
1.6 mA over at most 5.4 um to M7, and M7 to M9 are wide enough that their
share is small.

We judge the grid before routing with ``make ir-place``, the flow's own
static analysis on the placed database with these currents and the cells
at the tools' default activity (30.6 mW, more than the workload's). On full
pass 1's grid it gives 3.78% on VDD at inverse stage 6's register file,
where sign-off found 3.45%. On this grid, for the placed design of full
pass 2, it gives 0.82% on VDD and 0.89% on VSS, both at a register file.
Signals route on M2 to M7 beside the straps.

Clock tree
----------

The clock enters on the south edge and is carried to the die center, where
the tree starts, on M5 and above. The macros' clock pins hang on the register
tree. Insertion delay must stay within 350 ps and skew within 80 ps, because
the front end and the demapper share this clock without retiming. We aim at
330 ps, 70 ps and a clock-pin slew of 55 ps at the slow corner.

Registers on port paths sit on ungated leaves within 55.6 ps of the mean
arrival, sign-off's limit (5% of the period). The port budgets count from
that mean, so a port register's offset from it comes straight off its
path's margin. Full pass 1 had every port register within 50 ps and its
port paths met with the output paths 189 ps clear at the slow corner, so
the earlier aim of 25 ps bought nothing that the budgets need.

The flow builds it as follows. A BUFx24 beside the ``clk`` pin drives the
trunk to the tree's root buffer near the die center. Before the tree, each
of the eight clock gates becomes an LVT ICGx3, since the RTL's ICGx1 took 35
to 50 ps to drive the root of a tree of up to 3,000 registers. The tree
builder puts the gates on a short top tree and builds an H-tree of SLVT
BUFx24 under each gate and under the ungated registers, with leaves of up
to 30 sinks within 40 um, and balances the branches with delay buffers
ahead of the ungated tree and the lighter gates. A macro clock pin loads as
much as 25 flops, so the macros are taken off the clock net before the tree
is built, and each then gets a BUFx24 of its own, fed from the net that
feeds its nearest register leaf.

Three steps follow the builder, all in the tree hook. The builder leaves
the odd register on a branch net (two in full pass 4), and such a net spans
up to 97 by 65 um, so each of these registers moves to the nearest leaf
below the same net. A leaf whose registers span more than 45 um (width plus
height) gets a second buffer for its far half. In full pass 4, 28 leaves
were split, and with the wide wires below, the clock pins over 60 ps at the
typical corner fell from 21 in full pass 3 to 1 at global route. Every net that feeds a buffer or a gate is routed wide,
0.12 um on M5 and 0.16 um on M6 and M7 with 0.072 um spacing, the narrowest
wide widths in the kit's width tables. Full pass 2 tried twice the minimum
width, which the tables do not allow, and its detailed routing could not
clear the markers on those nets. Timing is repaired at both corners after
the tree, with the SDC read again so that the port budgets follow the
measured mean arrival. The routed-database ECO then splits any leaf that
still has a slow edge, splits the latest leaves while insertion is over
330 ps, and steps early leaf buffers down in size toward a skew of 60 ps.

Full pass 4 built the tree below. Arrivals are at the slow corner with
global-route parasitics, after the repair at global route, along the
latest branch of each kind.

================================ ============= ==================================
level                            arrival, ps   stage
================================ ============= ==================================
``clkbuf_port_clk`` (BUFx24)     34            pin to the port buffer
root (BUFx24)                    71            trunk to the die center
first split (BUFx24)             100 to 103    a quarter of the die
delay buffers (ungated, some     65 to 200     one to four of about 25 ps
gates)
clock gate (ICGx3)               127 to 225    the gate and its wire
gate's root (BUFx24)             154 to 255    27 to 30 ps
levels one to three (BUFx24)     184 to 245    30 to 35 ps a level, up to
                                               16 ps of it wire
leaf (BUFx24)                    264 to 295    35 to 61 ps with the wire
                                               ahead of it
register clock pins              222 to 306    up to 12 ps of leaf wire
================================ ============= ==================================

With global-route parasitics, insertion was 305.6 ps and skew 51.6 ps,
against 350.7 and 94.4 ps for the same placement with the minimum-width
nets (full pass 3). The wide wires took the trunk's wire delay from 21 to
8 ps and the constants' level-three nets from 41 to 16 ps. Routed and
extracted, the tree of full pass 4 measures 328.9 ps of insertion and
72.8 ps of skew at the slow corner and 247.1 and 70.0 ps at the fast one,
in both modes, with one clock pin at 63.4 ps at the typical corner. The
ECO split that pin's leaf, and release 1.0's tree measures 327.8 ps and
72.1 ps at the slow corner, 244.3 and 67.6 ps at the fast one, with no
clock pin over 44.4 ps at the typical corner. Release 1.1's measures 329.1
and 73.4 ps at the slow corner, 245.9 and 69.2 ps at the fast one, with no
clock pin over 52.9 ps at the typical corner.

Timing budget
=============

================================= ==========================================================
item                              budget
================================= ==========================================================
period                            1,111 ps, 35 ps setup and 8 ps hold uncertainty
derates                           5% on cells and nets, 10% on the typical-only macros
macro paths                       218 ps read, 50 ps setup and hold, so a read gets one
                                  register next to the macro and each input about five
                                  hold buffers
port budgets                      ``smp_`` 450 ps in, ``sym`` 500 ps out, ``coef_`` 560 ps each way,
                                  ring 4 ns each way, from the mean clock arrival
insertion delay and skew          at most 350 ps and 80 ps
SLVT                              at most 35% of cells, no SLVT flop, latch or clock gate
throughput                        one block per 256 cycles
================================= ==========================================================

Approved cells
==============

The approved list is the installed ASAP7 library without the xp33 drive
strengths, the full-adder, half-adder and majority cells, the AOI and OAI
cells with a three-input group, and the SLVT flops, latches and clock gates.
``scripts/approved_cells.tcl`` builds it from the kit's Liberty files, the
flow's don't-use list comes from it, and the routed netlist is held to it.
