==================================================================
Full pass 7: one uninterrupted make signoff of the release commit
==================================================================

The seventh pass of the full-size ``karoo_fde`` is one uninterrupted
``make signoff`` in a fresh clone of commit 6b54fec, release 1.1, with an
empty ``build/``, from 23:41 on 25 December to 03:32 UTC on 26 December
2026, on this machine's 15 cores with no other run beside it. It ended
with exit status 0: SIGNOFF PASS and every own check passing, the views
checks included. Nothing in the flow, the ECO or the views changed since
full pass 6, and the results are the same to the byte.

Stage times
===========

The flow's final DEF and the ECO's final DEF are byte for byte full pass
6's, and the router gave the same markers in every iteration. The machine
was slower than in full pass 6: the flow's detailed routing did the same
work in 10 h 12 min of CPU time against 9 h 5 min, so most stages took a
few percent longer.

================================ ============ ==================================
step (``make stage-times`` and   time         note
``signoff-times.txt``)
================================ ============ ==================================
synthesis                        4:14
floorplan                        1:00
global placement                 20:15
resize and detailed place        2:48
clock tree and repair            3:42
global routing and repair        10:17
detailed routing                 50:41        52,057, 8,283, 6,410, 198, 10, 0
                                              markers, 39.3 GB peak
fill, final database, report     5:11
**flow** (``make finish``)       **1:39:10**
ECO repair and legalization      3:56         30 setup and 510 hold endpoints,
                                              1 leaf split, 1,456 nets
ECO routing, attempt 1           23:40        4,176 markers, then 255, 173, 8,
                                              and 2 left after 10 iterations
ECO routing, attempt 2           50:02        full reroute, 51,767 markers,
                                              then 8,264, 6,534, 150, 1, 0
ECO final database and report    4:28
**ECO** (``make eco``)           **1:22:26**
views (``-j3``)                  10:31
views-compare                    0:20         PASS
views-sdc-check (``-j2``)        2:38         PASS
sign-off (``-j 8 --record``)     18:37        SIGNOFF PASS, 28 passed
cells-check-final                0:02         PASS
check-floorplan-final            0:31         PASS
clock-tree                       4:06         PASS
scan-shift-final                 11:48        PASS
reset-x                          0:05         PASS
**make signoff**                 **3:50:36**  13,836 s
================================ ============ ==================================

The five-hour aim holds with 1 hour 9 minutes to spare. The ECO's full
reroute is again the step that an incremental routing would save (below).

Sign-off
========

``signoff run signoff/karoo_fde.toml -j 8 --record`` in ``make signoff``
passed 28 checks, with ``lock``, ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` not applicable (``record`` writes the figures
rather than comparing them, and the clone has no lock folder beside it).
``rebuilt`` passed, since the views that this run wrote equal those
committed at 6b54fec. The ``runs/signoff.csv`` that it wrote equals the
committed one, and every figure equals full pass 6's:

::

    SIGNOFF PASS karoo_fde: 28 passed; not applicable: lock, frozen, antenna,
    levels, faults, record

================ ====================================================================
figure           full pass 7
================ ====================================================================
setup            +7.45 ps (SS), +188.9 ps (TT), +272.4 ps (FF); shift +948.7 ps (SS)
hold             +2.66 ps (FF), +13.3 ps (TT), +28.2 ps (SS)
power            55.72 mW at SS on the workload
static drop      1.07% (6.745 mV) at SS
routing          628,973 um, 1,355,159 vias, no open, short or router marker
DRC              no judged marker, 53,541 in the rules that stock blocks break too
coverage         99.8% of lines, 99.9% of branches, every mutant caught
================ ====================================================================

Own checks
==========

================== ===========================================================
check              result
================== ===========================================================
views-compare      PASS, 3,238 figures a corner, none optimistic
views-sdc-check    PASS, every worst and port slack of each mode and corner
                   at 0.000 ps from the block's own constraints, no warning
                   and no unmatched object
cells-check-final  PASS, 126,315 standard cells of 231 masters, SLVT 0.9%
check-floorplan-   PASS, core 238.896 by 149.31 um, 54.8% utilization, pins
final              and macros on their edges, scan structure held
clock-tree         PASS, ``clk`` 329.1 / 73.4 ps at SS and 245.9 / 69.2 ps at FF
                   in both modes, ``ring_clk`` 112.1 / 8.4 ps at SS
scan-shift-final   PASS, all 9 chains shift through the routed netlist
reset-x            PASS
================== ===========================================================

The ECO's two markers
=====================

On full passes 4 to 7 the ECO's incremental routing left two spacing
markers between ``clknet_3_7_0_u_dfe0.setup_clk``, which it kept, and
``clknet_2_3__leaf_u_dfe0.engine_clk``, which it routed again because its
leaf split adds a buffer on that net. Both carry the tree's ``clock_wide``
rule (0.12 um on M5, 0.16 um on M6, and 72 nm of spacing that the kit's
tables ask for at those widths). Two earlier trials routed both nets
again, and every wire within 5 um of them, and the markers stayed. The
full reroute cleared them, with another access point on the kept net's
buffer pin (run record "Full pass 6").

The router computes pin access afresh in every session (its log lists all
745 unique cell patterns each time), so a stored access point is not the
cause, and routing the kept net with its access computed anew is what the
earlier trial already did. What the full reroute has and those trials did
not is every wide net routed together. The 96 nets of the rule get the
wide spacing to each other on the few M5 and M6 tracks above the rows,
and in the incremental routing the one rerouted wide net must fit between
the kept ones' wires and vias.

Trial 3 ran the ECO's routing script of commit 6b54fec on full pass 5's
legalized database (the same as full passes 6 and 7), with the wires of
every net of the ``clock_wide`` rule removed as well (88 had kept theirs),
on 15 threads with nothing beside it:

============== =========== ============================================
iteration      markers     time
============== =========== ============================================
0              4,995       8:33
1              415         8:48
2              260         1:13
3              10          0:43
4              0           0:05
============== =========== ============================================

It ended clean in 19 minutes 25 seconds of routing and 22 minutes 45
seconds in all, against 23 minutes for the first attempt and 50 minutes
for the full reroute in this pass. So the two markers come from routing
one wide clock net again among kept ones, and not from pin access.

The ECO of commit 1c20db0
=========================

Commit 1c20db0 put that step into ``flow/eco_route.tcl``, keeping the
fallback for markers that still outlast 10 iterations. We ran
``make signoff``'s steps from ``make eco`` on, in a fresh clone of
1c20db0 on a copy of this pass's flow results, with the release run
beside its ECO for its first 20 minutes:

================================ ============ ==================================
step                             time         note
================================ ============ ==================================
ECO repair and legalization      4:19         as in this pass
ECO routing, attempt 1           29:38        4,995, 415, 260, 10 and 0 markers;
                                              no second attempt
ECO final database and report    5:32
**ECO** (``make eco``)           **40:10**    against 1:22:26 above
views, views-compare,            14:58        all three PASS
views-sdc-check
sign-off (``-j 8``)              20:42        SIGNOFF FAIL, 26 passed, ``slack``
                                              and ``rebuilt`` failed
================================ ============ ==================================

The routing was clean and the views checks passed, but sign-off failed
``slack``. Setup missed by 2.6 ps at the slow corner
(``u_dfe0.u_constants.tap_table[205]`` to ``u_dfe0.candidate_code[44]``)
and hold by 1.4 ps at the fast corner in both modes (``u_dfe0.step[2]`` to
``u_dfe0.read_word[1]``, the register on the split leaf that had +2.66 ps
after the full reroute), one endpoint each. The other figures stayed close
to the release's: +187.4 ps of setup at the typical corner,
+14.0 ps of hold there, no judged DRC marker, 629,131 um of wire, 55.74 mW
and 1.08% of static drop. ``rebuilt`` failed as well,
since the committed views are the release's. The ECO repairs to 20 ps of
setup and 10 ps of hold on the first routing's parasitics with the
clock wires that it then had. Routing all 96 wide clock nets again moves
every clock arrival, and here it took more than the margins. The full
reroute moves them too, and landed on the right side of zero in full
passes 6 and 7. Commit 0f02d9a therefore returns the script to release
1.1's, and the ECO keeps its full reroute until it times its repair
against the rerouted clock, for instance by routing the wide clock nets
before the repair or by a second repair on the routed result.

What was not run or stays open
==============================

- The ECO's incremental routing left the same two spacing markers as in
  full passes 4 to 6, and the whole block was routed again (50 minutes).
  Routing the wide clock nets with the changed nets clears them, but that
  ECO failed sign-off on 2.6 ps of setup and 1.4 ps of hold, so it is not
  in the flow. A make signoff within about 3 hours, which the incremental
  routing would give, waits for an ECO that repairs against the rerouted
  clock.
- Every own check passed on commit 1c20db0's ECO result. The rerouted
  wide nets moved ``clk`` to 331.0 ps of insertion and 74.5 ps of skew at
  SS (329.1 and 73.4 ps in the release) and 249.0 and 71.6 ps at FF
  (245.9 and 69.2 ps).
