================================================
Trial 2: 10-bit word, placed at the new outline
================================================

``WORD_BITS`` 10 with the engines' setup clock gate (commit 2665dfb).
Synthesis gave 109,045 cells and 13,894 flops. Placement in the 237.6 by
148.5 um core gave 114,040 instances (108,576 cells, 5,454 taps, 10 macros)
and 13,195 um2 of cells and taps, 48.9% utilization with the macros. No SLVT
cell was used. The floorplan check passed, and so did the approved-cell check
on the placed netlist.

Run 2a
======

Worst slack -97.9 ps, total -1.71 ns. Besides the engine paths below, two
were outside the engines::

  u_coef_mult.u_ram.read_data[36] -> u_coef_mult.g_bin[1].iq_low[15]   -30.1 ps
  coef_valid (input port)          -> u_coef_load.ready_q              -15.5 ps

The port path began with a 95 ps ``HB3xp67`` delay cell, which the placer
had chosen as the buffer on all 129 ports. The flow now names ``BUFx4`` for
port buffers. The multiply path started at the read register beside the
coefficient RAM and crossed to the multipliers, so the coefficients are now
registered again next to the multipliers (commit 3131464).

Run 2b
======

With the port buffers fixed, worst slack -138.8 ps, total -2.20 ns, 102
failing endpoints, all in the engines::

  u_dfe1.u_constants.preroll_part[16] -> u_dfe1.chain_last[15]          -138.8 ps  25 levels
  u_dfe1.u_constants.tap_table[185]   -> u_dfe1.candidate_code[52]       -56 ps    25 levels
  u_dfe0.decision_chain[3]            -> u_dfe0.chain[61]                -42 ps    23 levels
  u_dfe1.decision_soft[2]             -> u_dfe1.sym_i[0]                 -15 ps    20 levels

The worst adds the guard's constant into the last tap-sum register in the
same cycle as the tap select, which makes more than one 16-bit carry chain.
The candidate cycle holds a table select, a three-operand add and the
compares. The decision's fan-out costs about 140 ps of buffering ahead of
the tap 2 and 3 select. These need RTL changes in the engine, which follow in
the next trial. The flow does no setup repair before the clock tree, so
these are the netlist's own figures after resizing.

Not run
=======

Clock tree, routing, GDS and the full sign-off run are not part of this
trial. Scan flops are in place but the chains are not stitched yet.
