=====================================
Trial 5: placement met at 1.111 ns
=====================================

Commit 49ca0ed, the RTL of trial 4 (123,010 synthesized cells, the same
netlist) with the don't-use list set for the placement repair and the
eastern block buffer facing west. Placement in the 237.6 by 148.5 um core
gave 127,502 instances: 122,038 cells and taps (14,846 um2), 5,454 of them
taps, and the 10 macros. Utilization is 53.5% against the 53% target.

.. image:: trial-5-place.png

The picture was drawn by ``make layout-image`` and reduced to 640 pixels.
The transforms' register files sit on the north edge, the coefficient RAM
under the ``coef_`` pins, and the three block buffers on the south edge.

Results
=======

=============================== ===================================================
check                           result
=============================== ===================================================
setup, slow corner              worst +10.6 ps, total 0 (5% derate, 35 ps, ideal clocks)
hold, fast corner               worst -12.7 ps before any hold repair
floorplan check                 passes: outline 1.600, utilization 53.5%, macros
                                R0 or MY with pins towards their logic, pin sides,
                                layers M2 to M7, no SLVT flop, 14,987 scan flops
SLVT share                      0.1% of 122,038 cells
approved cells                  the placed netlist passes
early sign-off                  lock, placement (taps), constrained, exceptions and
                                sdc pass in both modes (SIGNOFF PARTIAL)
=============================== ===================================================

The placement repair found 28 failing endpoints, all engine candidate
comparisons, and fixed them with 57 resizes (53 threshold swaps), 2 buffers
and 6 pin swaps. The scan shift simulation passed on all nine chains of
trial 4's netlist (eight of 1,855 or 1,856 flops on ``clk``, 140 on
``ring_clk``); trial 5 has the same chains by construction and was not
simulated again.

Not run
=======

Clock tree, routing, GDS and the whole sign-off run.
