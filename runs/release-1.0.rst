===========
Release 1.0
===========

Release 1.0 of ``karoo_fde`` is commit 3ca2f6c. Its layout is full pass 4
after its fourth ECO (run record "Full pass 4"), built by the steps of
``make signoff`` in a clean checkout on 8 cores: placement at commit
07ed3bb, the tree, routing and finish with the flow of commit e8f77b5, and
the ECO at commit 061c813. The RTL is frozen at commit ce5cf29.

Release run
===========

``signoff run signoff/karoo_fde.toml -j 8 --release`` on the ECO variant's
final database and the views built from it, at commit 3ca2f6c, with an
empty ``signoff/pending``:

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  crossings    6 of 6 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 404 s
    PASS  electrical   13 of 13 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 450 s
    PASS  slack        42 of 42 items passed, 454 s
    PASS  corners      11 of 11 items passed, 454 s
    PASS  constrained  19 of 19 items passed, 743 s
    PASS  exceptions   3 of 3 items passed, 743 s
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  sdc          21 of 21 items passed, 743 s
    PASS  power        4 of 4 items passed, 836 s
    PASS  macros       19 of 19 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 1067 s
    PASS  rtl          6 of 6 items passed, 1097 s
    PASS  routing      5 of 5 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1156 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS karoo_fde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The run's ``record`` check held its figures to ``runs/signoff.csv``, which
the SIGNOFF PASS run before it (``--record``, commit 1adf2f0) wrote. The
release checkout had no lock folder beside it, so ``lock`` was not
applicable there. ``signoff run --only lock`` in the working checkout,
which has it, passed 2 of 2 items at commit 3ca2f6c.

What the checks left out
========================

The run's notes name what it did not cover, and they stand for the release.

============ ==============================================================
check        left out or estimated
============ ==============================================================
drc          the deck ran on 80 of the die's 400 windows; 53,560 markers in
             18 rules that stock blocks break too are not judged
lvs          no device extraction, since the kit has no LVS deck; metal and
             vias traced to the cells' pins, macros taken as their LEF pins
equiv, rtl   compared with ``scan_en`` at 0, ``scan_out`` not compared
slack        paths through the macros rest on typical-only macro views
power, ir    macro power from Liberty and the limits' macro figures, so both
             are estimates; activity without cell delays, no glitch power
routing      nets with a non-default rule held to the LEF's spacing, not to
             their rule's
crossings    structure only, and the shift mode not searched
============ ==============================================================

Own checks
==========

On the same database, with ``FINAL_RESULTS`` the ECO variant:

====================== ======================================================
check                  result
====================== ======================================================
cells-check-final      PASS, 126,313 standard cells of 231 masters, none off
                       the list, SLVT 0.9%
check-floorplan-final  PASS, core 238.896 by 149.31 um, 54.8% utilization,
                       macros on their edges, scan structure held
clock-tree             PASS, ``clk`` 327.8 / 72.1 ps at SS and 244.3 / 67.6 ps
                       at FF in both modes, ``ring_clk`` 111.0 / 6.7 ps at SS
scan-shift-final       PASS, all 9 chains shift through the routed netlist
reset-x                PASS, no control output unknown in 1,099 cycles
====================== ======================================================

Views
=====

``make views-build`` wrote the views from the same database. The abstract
and the three timing models are committed in ``views/`` and pass
``[[rebuilt]]``. The GDS, the final netlist, the SPEF, the SDC of each mode
and the approved-list report are rebuilt by ``make views`` and not
committed. The models against flat timing are in the run record "Full pass
4", Views, and in the integration notes.
