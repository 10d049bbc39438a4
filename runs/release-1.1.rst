===========
Release 1.1
===========

Release 1.1 of ``karoo_fde`` is commit 6b54fec. Its layout is full pass 6
(run record "Full pass 6"), one uninterrupted ``make signoff`` from an
empty ``build/`` in a fresh clone of commit eb5aa3b on 15 threads, which
took 3 hours 36 minutes. Commit 6b54fec adds to eb5aa3b the views and the
sign-off record of that build and the plain SDC a mode and corner, and
changes nothing that the flow or the ECO reads. The RTL is frozen at commit
ce5cf29. Release 1.0 (commit 3ca2f6c) stays buildable as released.

Release run
===========

``signoff run signoff/karoo_fde.toml -j 8 --release`` in a fresh clone of
commit 6b54fec with an empty ``signoff/pending``, on full pass 6's ECO
results and views (``-D results=`` and ``-D views=`` naming that build), in
17 minutes 18 seconds:

::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  crossings    6 of 6 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  slack        42 of 42 items passed, 386 s
    PASS  corners      11 of 11 items passed, 386 s
    PASS  power        4 of 4 items passed, 434 s
    PASS  macros       19 of 19 items passed, 600 s
    PASS  ir           2 of 2 items passed, 678 s
    PASS  constrained  19 of 19 items passed, 679 s
    PASS  clocks       16 of 16 items passed, 679 s
    PASS  exceptions   3 of 3 items passed, 679 s
    PASS  sdc          21 of 21 items passed, 679 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  rtl          6 of 6 items passed, 926 s
    PASS  routing      5 of 5 items passed, 997 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS karoo_fde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ``record`` check held the figures to ``runs/signoff.csv``, which the
sign-off run of ``make signoff`` in full pass 6 wrote. The release clone
had no lock folder beside it, so ``lock`` was not applicable there.
``signoff run --only lock`` in the working checkout at commit 6b54fec passed
2 of 2 items.

What the checks left out
========================

The run's notes name what it did not cover. They are release 1.0's, with
53,541 DRC markers in 17 stock rules in place of 53,560 in 18.

============ ==============================================================
check        left out or estimated
============ ==============================================================
drc          the deck ran on 80 of the die's 400 windows; 53,541 markers in
             17 rules that stock blocks break too are not judged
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

``make signoff`` of full pass 6 ran every own check on this database, and
all passed but ``views-sdc-check``, which commit d23e1e7 answered with one
plain SDC a mode and corner. That check passed on this database in a clone
of d23e1e7 (run record "Full pass 6", Views and their checks).

====================== ======================================================
check                  result
====================== ======================================================
views-compare          PASS, 3,238 figures a corner, none optimistic
views-sdc-check        PASS with files a corner (d23e1e7), every slack at
                       0.000 ps; FAIL at eb5aa3b with one file a mode
                       (1.107 ps)
cells-check-final      PASS, 126,315 standard cells of 231 masters, SLVT 0.9%
check-floorplan-final  PASS, core 238.896 by 149.31 um, 54.8% utilization
clock-tree             PASS, ``clk`` 329.1 / 73.4 ps at SS and 245.9 / 69.2 ps
                       at FF in both modes, ``ring_clk`` 112.1 / 8.4 ps at SS
scan-shift-final       PASS, all 9 chains shift through the routed netlist
reset-x                PASS
====================== ======================================================

What is open
============

No uninterrupted ``make signoff`` of commit 6b54fec itself has run. The
flow has routed the same database three times (full passes 4, 5 and 6) and
the views of full pass 6 are those committed, so we expect it to end
SIGNOFF PASS, but that is an expectation, not a run.
