==============================================
Trial 3: restructured engines, chains stitched
==============================================

The engines' paths from trial 2 were restructured in the RTL (commit
742971a: registered pre-roll operands, one-hot decision
copies per chain stage, one carry-save add and one carry chain per candidate
comparison), and the coefficients are registered beside the coefficient
multipliers. The scan chains were stitched after global placement.

Trial 3 (commit 742971a, before the Yosys cast fix)
placed 128,000 instances (14,851 um2 of cells and taps, 53.5%) with worst
setup slack -65.7 ps and 0.15 ns in total over eight endpoints, all of them
candidate comparisons of the engines::

  u_dfe0.candidate_code[32]  -65.72   u_dfe0.candidate_code[36]  -25.53
  u_dfe1.candidate_code[4]   -24.91   u_dfe0.candidate_code[2]   -21.77

The worst ran from ``u_dfe0.decision_tap2[21]`` through a ``NOR4xp25``
driving 4.7 fF with a 298 ps slew and an ``AOI211xp5`` with 157 ps, so the
miss was in weak drivers rather than in logic depth. A setup repair on the
placed database (``repair_timing -setup -setup_margin 20``, 68 threshold
swaps and 2 upsizes, then legalization) gave +16.9 ps, so the flow now runs
that repair before detailed placement (``flow/place_repair.tcl``).

Trial 4
=======

Commit b36896d, the same RTL with the Yosys cast fix, synthesized afresh
(123,010 cells),
with the repair in the flow: 127,739 instances, worst setup slack +23.1 ps,
total 0, and worst hold -12.9 ps before any hold repair. Utilization
53.6% in the 237.6 by 148.5 um core. The floorplan check failed twice:

* the repair had swapped one flop to SLVT
  (``u_dfe1.decision_tap2[38]``, ``SDFHx1_ASAP7_75t_SL``), because the
  don't-use list lives in the session and the repair hook had not set it;
* the easternmost block buffer's pins faced away from its logic (2,390 um
  of nets against 2,240 um mirrored).

The hook now sets the don't-use list before the repair, and the eastern
block buffer faces west, towards the buffer multiplexers and the inverse
transform, sharing its channel with its neighbour. Trial 5 checks both.
