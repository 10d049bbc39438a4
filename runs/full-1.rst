==========================================
Full pass 1: the full-size block to GDS
==========================================

The first pass of the full-size ``karoo_fde`` from synthesis to GDS, with the
whole sign-off run on it. The flow is that of commit 2b3af25 (RTL of commit
ce5cf29), built with ``make finish``; the sign-off configuration adds the
crossing entries of commit 3ca030a. The run took 2 hours on 8 cores, of
which global placement took 18 minutes, global routing 12, detailed routing
69 and the final report with extraction 6.

.. image:: full-1-route.png

The routed block, drawn by ``make layout-image`` from ``6_final.odb`` and
reduced to 640 pixels, without the supply grid. The transforms' register
files and the coefficient RAM stand on the north edge, the block buffers on
the south edge, with the engines east of them.

Flow
====

=============================== ===================================================
stage                           result
=============================== ===================================================
placement                       125,396 placed cells by sign-off's count at the end,
                                54.8% of the core
clock tree                      SLVT BUFx12 H-tree, 30-sink leaves, 19 hold buffers
                                after the tree; setup +11.0 ps, hold +9.7 ps with
                                placement estimates; insertion 350 ps at most
global routing                  no overflow; M2 at 48% of its capacity; setup
                                +10.4 ps and hold +10.0 ps after repair (119
                                hold buffers)
detailed routing                50,463 markers after the first iteration, 0 after
                                the fifth; 635 mm of wire, 1.35 million vias,
                                nothing above M7
=============================== ===================================================

The first attempt at detailed routing stopped with DRT-0255 at the register
files: the macros were placed exactly on the core edge, which left their
24 nm M4 pins between tracks. The macro script now moves each macro onto the
track grid (commit 73bb73f), and this pass is the rerun from the floorplan.

Sign-off
========

``signoff run signoff/karoo_fde.toml -D results=...`` on every check, in
both modes, took 20 minutes and ended SIGNOFF FAIL. Apart from rows of the
pending list that no longer fail, these items failed.

=============================== ===================================================
item                            figure and cause
=============================== ===================================================
slack setup/func/SS             -2.4 ps on one endpoint of 30,501, an engine
                                decision to the chain (``u_dfe0.decision_tap3`` to
                                ``u_dfe0.chain_last[63]``)
slack hold/func/FF, shift/FF    -0.6 ps on one endpoint, a scan shift path from
                                ``u_dfe0.sym_i[1]`` to ``u_dfe0.tap2_held[4]/SI``
clocks slew/func/TT, shift/TT   86.5 ps at 18 clock pins against 60 ps, behind a few
                                leaf nets that the tree builder sized on placement
                                estimates
electrical slew/SS              20 pins at up to 379 ps against Liberty's 320 ps
ir drop/VDD, drop/VSS           3.45% and 3.12% against 3%, both at the register
                                file of inverse stage 6 on the north edge
drc M6.W.2                      138 markers, M6 pads taller than 640 nm where the
                                M5 straps meet the M8 mesh
drc V7.M7.EN.1                  42 markers, V7 enclosure by M7 in the same via stacks
crossings                       69 crossings had no entry; listed since (commit
                                3ca030a), after which the check passes
=============================== ===================================================

Everything else passed: lock, design, bench, coverage, mutants, gatesim on
both netlists from every start, size, equiv, rtl, structure, placement,
macros, grid, routing (no opens, shorts or rule markers), antenna, power
(55.6 mW at the typical corner on the workload), lvs, corners, parasitics,
sdc, constrained, exceptions and goals.

Worst paths
===========

From the same sign-off run, with extracted parasitics, one corner loaded at
a time.

====== ====== ============ =================================================================
mode   corner slack (ps)   path
====== ====== ============ =================================================================
func   SS     setup -2.4   ``u_dfe0.decision_tap3[32]`` to ``u_dfe0.chain_last[63]``
func   SS     hold +17.7   ``u_dfe0.sym_i[1]`` to ``u_dfe0.tap2_held[4]/SI``
func   SS     output +174  ``u_dfe0.sym_i[7]`` to ``sym0_i[7]``
func   TT     setup +207   ``coef_valid`` to ``u_coef_load.beat[8]``
func   TT     hold +8.4    ``u_dfe0.sym_i[1]`` to ``u_dfe0.tap2_held[4]/SI``
func   FF     setup +286   ``coef_valid`` to ``u_coef_load.beat[8]``
func   FF     hold -0.6    ``u_dfe0.sym_i[1]`` to ``u_dfe0.tap2_held[4]/SI``
shift  SS     setup +947   ``u_ring.config_loaded`` to ``u_ring.u_core_request_sync.meta``
shift  SS     hold +17.7   as in func
shift  FF     hold -0.6    as in func
====== ====== ============ =================================================================

Own checks
==========

=============================== ===================================================
check                           result
=============================== ===================================================
approved cells                  passes on ``6_final.v``, 125,406 instances of 221 cells,
                                hold, repair and clock buffers included
floorplan check                 passes: outline 1.600, utilization 54.8%, SLVT 0.7%,
                                every macro pin on an M4 track
scan shift                      all 9 chains shift through the routed netlist
clock tree, slow func           ``clk`` 378.8 ps insertion and 103.2 ps skew, against
                                350 and 80: fails. ``ring_clk`` 99.7 and 4.0 ps
clock tree, fast func           ``clk`` 264.6 ps and 84.7 ps: skew fails
clock tree, shift               fails: with ``scan_en`` held at 1 OpenSTA passes no
                                edge through the clock gates, so 13,950 of 14,859
                                clock pins carry no arrival
=============================== ===================================================

The deepest registers hang under ``clkbuf_3_4_0_u_dfe0.setup_clk``, whose
net of 44 fF to ten leaf buffers gives them a 168 ps edge and puts about
90 ps into the leaf stage. The tree is nine buffer stages deep: the BUFx24
beside the pin, the root, one level above the eight clock gates, the gate,
and four or five levels below it. Sign-off's own figures are a mean arrival
of 285 ps and a skew of 94.6 ps at the slow corner, and every register on a
port path lies within 45 ps of the mean (limit 55.6 ps).
