====================================
Chain check on the placed database
====================================

The scan chains are stitched at global placement, and the scan shift
simulation runs only in ``make signoff``. Before commit af7cd9c the floorplan
check in CI only counted open SI pins in a line that could not fail, so a
flow that stitched nothing, or stitched a chain across the two clocks or to
the wrong ``scan_out`` bit, passed every CI step. The check now traces every
chain from ``scan_in[n]`` through SI and QN, and through any buffers,
inverters and hold buffers on the way, to ``scan_out[n]``. It checks each
flop's clock back through the tree and the clock gates, each scan flop's SE
back to ``scan_en``, and the lengths against the stitch's scan report, and
it fails on any miss.

Runs
====

Every run below used the placement of CI's flow (``make place`` without the
timing- and routability-driven passes) from a fresh clone of commit 10e9ff1,
whose flow inputs are those of af7cd9c. The placed database, the
floorplan database before stitching and a tree database built from the
same placement with ``make cts`` were checked with the new script in a
working checkout.

================================ ============================================================
database                         outcome of ``make check-floorplan``
================================ ============================================================
``3_place.odb``                  PASS, nine whole chains of 1,855, seven of 1,856 and 140 flops
``2_floorplan.odb``, not yet     FAIL, 14,987 of 14,987 SI pins open, every chain open after 0
stitched                         flops (and the pins not yet placed)
``4_cts.odb``, 2,704 hold        every chain line passes, with 2,181 SI pins driven by hold
buffers and the clock tree       buffers; the one FAIL is 5,436 supply pins of the new cells,
                                 which the flow connects later
``3_place.odb`` with four        FAIL, each fault named, the five untouched chains passed
faults (the negative case)
================================ ============================================================

The first version also counted functional outputs as chain ends, so the
five chains whose last flop drives a port (``sym0_first``, ``ring_out`` and
others) forked there. Only ``scan_out`` ports now end a chain.

Negative case
=============

``make check-floorplan-negative`` (``scripts/break_chains.tcl``) loads the
placed database, puts one fault on separate chains, and runs the check on it
in memory. The make rule requires each fault's line, an ``ok`` line for
chains 0, 1, 3, 7 and 8, and the FAIL verdict. Its output on the placed
database above:

::

    fault: SI of u_dfe0.u_constants.triple_delay\[12\]$_DFF_P_ (chain 2, flop 100) open
    fault: scan_out[4] and scan_out[5] swapped
    fault: CLK of u_dfe0.u_constants.tap_table\[21\]$_DFF_P_ (chain 6, flop 50) on ring_clk
    fault: SE of u_fft.g_stage\[6\]...u_multiplier.save_i\[19\]$_DFF_P_ (chain 0, flop 10) on its D net
    FAIL  1 of 14987 scan inputs open
    FAIL  SE of 1 scan flops not on scan_en (0 open): {u_fft.g_stage\[6\]...save_i\[19\]$_DFF_P_ from '_219930_ (XNOR2xp5_ASAP7_75t_L)'}
    ok    chain 0 on clk      scan_in[0] to scan_out[0], 1855 flops, inverts
    ok    chain 1 on clk      scan_in[1] to scan_out[1], 1856 flops
    FAIL  chain 2 on clk: open after 99 flops
    ok    chain 3 on clk      scan_in[3] to scan_out[3], 1856 flops
    FAIL  chain 4 on clk: ends on scan_out[5] after 1856 flops
    FAIL  chain 5 on clk: ends on scan_out[4] after 1856 flops
    FAIL  chain 6 on clk: flop 50, u_dfe0.u_constants.tap_table\[21\]$_DFF_P_, on 'ring_clk', not clk
    ok    chain 7 on clk      scan_in[7] to scan_out[7], 1856 flops
    ok    chain 8 on ring_clk scan_in[8] to scan_out[8], 140 flops
    FAIL  11424 of 14987 scan flops in the chains, 141 on ring_clk, chains 0 to 7 of 50 99 1855 1856 flops
    FAIL: 7 problems in .../3_place.odb with broken chains
    check_floorplan refused the broken chains, as it should

CI
==

``.ci/run`` on a fresh clone of commit af7cd9c, with ``env -i``, an empty
``HOME`` and all 15 cores, passed 14 of 14 in 2,199 s. The floorplan step
took 51 s (25 s before the chain section, at commit 10e9ff1 on the same
machine) and the new floorplan-negative step 48 s. The flow step took 1,736
s, against 1,755 s at 10e9ff1, so this machine, not the change, puts CI
over its aim of 20 minutes.

::

    --- floorplan: pass (51 s)
    check_floorplan refused the broken chains, as it should
    --- floorplan-negative: pass (48 s)
    check_clock_tree refused the database without a clock tree, as it should
    --- clock-tree-negative: pass (83 s)
    14 passed, 0 failed

Routed database
===============

``make finish`` in a fresh clone of commit 5912273 (same flow inputs) on
15 threads took from 13:13 to 17:01 UTC on this machine, with detailed
routing 2 hours 10 minutes and down to 0 violations. The check on its
``5_2_route.odb`` passed every chain line and failed only on 5,438 supply
pins that the flow connects at the fill step. On its ``6_final.odb`` it
passed whole:

::

    ok    14987 scan flops, 4 reset synchronizer flops out of the chains
    ok    no scan input open
    ok    SE of every scan flop on scan_en
    ok    chain 0 on clk      scan_in[0] to scan_out[0], 1855 flops, inverts
    ...
    ok    chain 8 on ring_clk scan_in[8] to scan_out[8], 140 flops
    ok    14987 of 14987 scan flops in the chains, 140 on ring_clk, chains 0 to 7 of 1855 1856 flops
    PASS: floorplan and scan targets hold in .../base/6_final.odb

Not run
=======

The ECO did not run on that database, so ``check-floorplan-final``, which
reads the ECO's result, has not run with the chain section. Neither the
scan shift simulation nor sign-off ran.
