===========
Release 1.1
===========

Release 1.1 of ``karoo_fde`` is commit 6b54fec. One uninterrupted
``make signoff`` from an empty ``build/`` in a fresh clone of that commit,
full pass 7, ended SIGNOFF PASS with every own check passing in 3 hours 51
minutes on 15 threads (run record "Full pass 7"). Its flow and ECO DEFs
are byte for byte those of full pass 6, the same ``make signoff`` at commit
eb5aa3b, which differs from 6b54fec only in the views and the sign-off
record that it wrote and in one plain SDC a mode and corner (run record
"Full pass 6"). The RTL is frozen at commit ce5cf29. Release 1.0 (commit
3ca2f6c) stays buildable as released.

Release run
===========

``signoff run signoff/karoo_fde.toml -j 8 --release`` in a fresh clone of
commit 6b54fec with an empty ``signoff/pending`` ran twice. The first run
read full pass 6's ECO results and views and took 17 minutes 18 seconds.
The second read full pass 7's (``-D results=`` and ``-D views=`` naming
that build) and took 21 minutes 1 second, with the trial ECO of commit
1c20db0 routing beside it. Both ended SIGNOFF PASS with 29 checks passed
and nothing open, with the same figures. The second:

::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  bench        16 of 16 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  crossings    6 of 6 items passed, 273 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 404 s
    PASS  slack        42 of 42 items passed, 408 s
    PASS  corners      11 of 11 items passed, 408 s
    PASS  power        4 of 4 items passed, 439 s
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  constrained  19 of 19 items passed, 805 s
    PASS  exceptions   3 of 3 items passed, 805 s
    PASS  sdc          21 of 21 items passed, 805 s
    PASS  gatesim      24 of 24 items passed, 836 s
    PASS  macros       19 of 19 items passed, 867 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  rtl          6 of 6 items passed, 1110 s
    PASS  drc          3 of 3 items passed, 1158 s
    PASS  routing      5 of 5 items passed, 1192 s
    PASS  mutants      2 of 2 items passed, 1220 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS karoo_fde: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The ``record`` check held the figures to ``runs/signoff.csv``, which the
sign-off run of ``make signoff`` in full pass 6 wrote and that of full
pass 7 wrote again unchanged. The release clone had no lock folder beside
it, so ``lock`` was not applicable there. ``signoff run --only lock`` in
the working checkout at commit 6b54fec passed 2 of 2 items.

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

``make signoff`` of full pass 7 ran every own check on this database, and
all passed.

====================== ======================================================
check                  result
====================== ======================================================
views-compare          PASS, 3,238 figures a corner, none optimistic
views-sdc-check        PASS, every slack of each mode and corner at 0.000 ps
                       from the block's own constraints
cells-check-final      PASS, 126,315 standard cells of 231 masters, SLVT 0.9%
check-floorplan-final  PASS, core 238.896 by 149.31 um, 54.8% utilization
clock-tree             PASS, ``clk`` 329.1 / 73.4 ps at SS and 245.9 / 69.2 ps
                       at FF in both modes, ``ring_clk`` 112.1 / 8.4 ps at SS
scan-shift-final       PASS, all 9 chains shift through the routed netlist
reset-x                PASS
====================== ======================================================

What is open
============

The release's ECO routed the whole block again after its incremental
routing left two markers. Commit 1c20db0, after the release, routed every
wide clock net with the changed nets instead. That ended clean on the same
legalized database, but its sign-off missed setup by 2.6 ps and hold by
1.4 ps, so commit 0f02d9a returned the flow to the release's script (run
record "Full pass 7").
