===============================================================
Full pass 6: one uninterrupted make signoff from an empty build
===============================================================

The sixth pass of the full-size ``karoo_fde`` is one uninterrupted
``make signoff`` in a fresh clone of commit eb5aa3b with an empty
``build/``, from 18:37 to 22:13 UTC on 25 December 2026, on this
machine's 15 cores with no other run beside it. Its flow is full pass 5's,
and the one change is the ECO's fallback to a full reroute, which now runs
as a new attempt in a new session. Release 1.1 is this pass's database
(run record "Release 1.1").

The fallback in a new session
=============================

Full pass 5's ECO ended its incremental routing with two spacing markers,
and the fallback of commit 7482e16 then removed every signal wire and
called ``detailed_route`` a second time in the same OpenROAD session. We
tried that order on the ORFS ``gcd`` example for ASAP7 (global routing,
one routing of two iterations, every signal wire removed, a second routing
of up to 64 iterations). In the same session the second routing stalled at
9 markers from its 3rd iteration to its last. The same database, written
after the wires were removed and routed in a new session, ended clean in
four iterations (63, 9, 8 and 0 markers), the same sequence as one routing
from the global route. So the router keeps state from its first run in a
session, and the fallback as committed at 7482e16 would have failed.

``flow/eco_route.tcl`` now removes every signal wire when markers outlast
10 iterations, writes that database over ``5_4_eco_place.odb``, leaves
the retry flag and a flag for the full reroute, and stops. The next
attempt that ``make eco-route`` starts finds the flag and routes the whole
block from its guides with up to 64 iterations. With the first attempt's
routing cut to its 0th iteration, the ``gcd`` example took this path and
ended clean in its second attempt.

Stage times
===========

The flow's final DEF is byte for byte full pass 5's, which was line for
line full pass 4's, with the same router markers in every iteration
(52,057, 8,283, 6,410, 198, 10 and 0).
Without other work on the machine, global placement and detailed routing
ran faster than in full pass 5.

================================ ============ ==================================
step (``make stage-times`` and   time         note
``signoff-times.txt``)
================================ ============ ==================================
synthesis                        4:19
floorplan                        0:56
global placement                 19:01
resize and detailed place        2:42
clock tree and repair            3:15
global routing and repair        9:03
detailed routing                 45:26        40.2 GB peak
fill, final database, report     5:07
**flow** (``make finish``)       **1:30:46**
ECO repair and legalization      3:45         30 setup and 510 hold endpoints,
                                              524 hold buffers, 1,456 nets
ECO routing, attempt 1           23:04        4,176 markers, then 255, 173, 8,
                                              and 2 left after 10 iterations
ECO routing, attempt 2           47:26        full reroute, 51,767 markers,
                                              then 8,264, 6,534, 150, 1, 0
ECO final database and report    4:20
**ECO** (``make eco``)           **1:18:54**
views (``-j3``)                  10:27
views-compare                    0:20         PASS
views-sdc-check (``-j2``)        2:27         FAIL (below)
sign-off (``-j 8 --record``)     18:08        SIGNOFF FAIL, ``rebuilt`` only
cells-check-final                0:02         PASS
check-floorplan-final            0:30         PASS
clock-tree                       3:47         PASS
scan-shift-final                 9:53         PASS
reset-x                          0:05         PASS
**make signoff**                 **3:35:44**  12,944 s
================================ ============ ==================================

The ECO's routing is the largest share after the flow. Its first attempt
keeps every wire of the first routing and routes only the nets that the
ECO changed and the three nets whose cut wire ends the search flags
(``net14947``, ``net14965`` and ``net15017``, as on full pass 4). It ended
with two spacing markers after 10 iterations, as on full passes 4 and 5, so
the second attempt routed the whole block again. Without the fallback the
ECO would take about 31 minutes, and ``make signoff`` about 2 hours 48
minutes.

The two markers of the incremental routing
==========================================

We ran the first attempt's routing once more on full pass 5's legalized
database (the same as this pass's) with the routing script of commit
eb5aa3b on 15 threads, stopped after its 10 iterations, and wrote its DEF. The markers were the
same two, between ``clknet_3_7_0_u_dfe0.setup_clk``, which the ECO kept,
and ``clknet_2_3__leaf_u_dfe0.engine_clk``, which it routed again. Both nets
carry the tree's ``clock_wide`` rule.

============ ========================================== ==========================================
marker       kept ``setup_clk``                         rerouted ``engine_clk``
============ ========================================== ==========================================
M6, x 187.10 M6 wire on y 41.296 from x 187.212 east,   M6 wire on the same track from x 185.424,
to 187.13    via to M5 at its west end                  via to M5 at x 187.020, so the two ends
                                                        face each other 32 nm apart
M5, y 41.16  the access stack of ``clkbuf_leaf_44``'s   a jog down from M6 at y 41.296 through M5
to 41.23     A pin, M4 to M6 at x 210.492 up to         and M4 at the same x 210.492, 68 nm above
             y 41.104                                   the kept stack
============ ========================================== ==========================================

In the first routing ``engine_clk`` ran on M6 at y 40.464 and met neither
shape. In the full reroute the leaf buffer's pin took another access point
(y 41.265 on M1 instead of 41.085), ``setup_clk`` climbed at x 210.780, and
``engine_clk`` took the M6 track at y 41.104. So the incremental router puts
the rerouted wide net's ends on the track and column of the kept wide
net's vias and does not move them in its repair iterations, while a
routing that may move both nets and the pin's access point does not make
them. Why the repair iterations leave the two ends where they are is not
found. Routing ``setup_clk`` again with its pin access computed anew, and
not from the stored preferred point, is the next trial.

The ECO's margins on a routed database
======================================

The ECO repairs setup to 20 ps and hold to 10 ps on the first routing's
parasitics. After the full reroute sign-off gives +7.45 ps of setup at the
slow corner (``u_dfe1.decision_tap2[41]`` to ``u_dfe1.candidate_code[16]``)
and +2.66 ps of hold at the fast corner (``u_dfe0.step[2]`` to
``u_dfe0.read_word[1]``, a register on the split leaf). Release 1.0's ECO,
with 10 ps of setup margin, ended at +1.48 and +3.82 ps after its full
reroute.

Views and their checks
======================

``make views-build`` wrote the abstract and the six timing models in 10
minutes 27 seconds on three sessions. The abstract equals the committed
one. ``make views-compare`` passed 3,238 figures at each corner with none
optimistic. The least pessimism is 0.0 ps in every arc class, and the
largest, of one bit and transition, is:

======================================== ============ ============ ============
arc                                      slow, ps     typical, ps  fast, ps
======================================== ============ ============ ============
input setup                              0.0          0.0          0.0
input hold                               0.0          0.0          0.0
late clock-to-output at 10 fF            0.3          0.3          0.2
late clock-to-output, any load           10.1         10.7         10.8
early clock-to-output at 10 fF           0.2          0.2          0.1
early clock-to-output, any load          9.1          9.6          9.8
clock tree paths                         0.0          0.0          0.0
======================================== ============ ============ ============

``make views-sdc-check`` failed. One plain SDC a mode names one reference
register a clock for all three corners, and on this database the best
register lies 1.11 ps from each corner's own. The worst setup and hold
slacks matched within 0.961 ps, but 140 port slacks moved by more than
1.0 ps in the functional mode at the slow corner (at most 1.107 ps, setup
``coef_data[10]``) and at the fast corner (at most -1.045 ps, hold
``sym0_first``). On release 1.0 the same choice was within 0.83 ps. A
single file can only fit the three corners' different mean arrivals by
chance, so ``make views`` now writes one file a mode and corner
(``karoo_fde_func_slow.sdc`` and so on, commit d23e1e7), each naming that
corner's own register. On this database (a clone of d23e1e7 reading this
pass's results) that check passed with every slack at 0.000 ps and no
warning or unmatched object, and its negative target still fails on the
moved sample budget:

::

    func   slow     |     7.450     7.450   0.000 |    28.168    28.168   0.000 |   0.000 -
    func   typical  |   188.866   188.866   0.000 |    13.281    13.281   0.000 |   0.000 -
    func   fast     |   272.429   272.429   0.000 |     2.663     2.663   0.000 |   0.000 -
    shift  slow     |   948.668   948.668   0.000 |    33.284    33.284   0.000 |   0.000 -
    shift  typical  |  1001.451  1001.451   0.000 |    17.040    17.040   0.000 |   0.000 -
    shift  fast     |  1030.820  1030.820   0.000 |     8.020     8.020   0.000 |   0.000 -
    PASS

Sign-off
========

``signoff run signoff/karoo_fde.toml -j 8 --record`` in ``make signoff``
passed 27 checks and failed ``rebuilt`` alone, because commit eb5aa3b
still held release 1.0's three models and ``make views`` writes six. The
views of this pass are committed at c14c7dc and its figures in
``runs/signoff.csv`` at 6b54fec.

::

    figures: bench_block_cycles=256 synth_cells=1.23e+05 die_area_um2=36513 core_area_um2=35670
    cell_area_um2=15352 wire_length_um=6.2897e+05 power_mw=55.72 period_ns=1.111
    setup_slack_ns=0.00745 hold_slack_ns=0.002663 timed_endpoints=61120 exceptions=18
    excepted_endpoints=276 max_delays_ns=11.111
    SIGNOFF FAIL karoo_fde (not signed off): 27 passed; failed: rebuilt; not applicable: lock,
    frozen, antenna, levels, faults, record

================ ====================================================================
figure           full pass 6
================ ====================================================================
setup            +7.45 ps (SS), +188.9 ps (TT), +272.4 ps (FF); shift +948.7 ps (SS)
hold             +2.66 ps (FF), +13.3 ps (TT), +28.2 ps (SS), the same in shift
clock-pin slew   52.9 ps at the worst pin (TT, limit 60 ps)
data slew        281.4 ps (SS), 251.8 ps (TT), 257.2 ps (FF)
port registers   within 34.4 ps of the mean arrival (265.6 ps at SS)
power            55.72 mW at SS on the workload, 37.35 mW of it the macros
static drop      1.07% (6.75 mV) at SS
routing          628,973 um, nothing above M7, no open, short or router marker
DRC              no marker beyond 53,541 in 17 rules that stock blocks break too
================ ====================================================================

Own checks
==========

================== ===========================================================
check              result
================== ===========================================================
cells-check-final  PASS, 126,315 standard cells of 231 masters (126,325 leaf
                   instances with the macros), SLVT 0.9%
check-floorplan-   PASS, core 238.896 by 149.31 um, 54.8% utilization, pins
final              and macros on their edges, scan structure held
clock-tree         PASS, ``clk`` 329.1 / 73.4 ps at SS and 245.9 / 69.2 ps at FF
                   in both modes, ``ring_clk`` 112.1 / 8.4 ps at SS
scan-shift-final   PASS, all 9 chains shift through the routed netlist
reset-x            PASS
================== ===========================================================

The picture (``runs/full-6-eco-route.png``) is ``make layout-image`` of the
ECO's final database with ``LAYOUT_PIXELS=640``.

What was not run or stays open
==============================

- This ``make signoff`` ran at eb5aa3b, before the views and the SDC split
  were committed, so it could not end SIGNOFF PASS. Release 1.1 (commit
  6b54fec) builds the same database, since nothing before the views
  changed, but no uninterrupted ``make signoff`` of that commit has run.
- The ECO's incremental routing again left two spacing markers after 10
  iterations, and the full reroute took 47 minutes. Their geometry is
  read above; why the router does not repair them is not found.
- The plain SDC check with files a corner ran on this pass's database in a
  separate clone, not in ``make signoff``.
