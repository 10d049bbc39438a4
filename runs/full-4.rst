===============================================
Full pass 4: wide clock wires and split leaves
===============================================

The fourth pass of the full-size ``karoo_fde``, built by ``make signoff``
from a clean checkout with an empty ``build/`` on 8 cores. The placement
stage ran at commit 07ed3bb and the rest at commit be673ec; nothing between
them touches synthesis, the floorplan or placement, and the placed database
is bit for bit full pass 2's. Against full pass 3 it changes the tree hook
(commit e8f77b5) and the ECO (commit be673ec).

Full pass 3
===========

Full pass 3 took full pass 2's placement with the clock nets above the
leaves at the minimum width and twice the spacing. It reached global
routing with no overflow, +10.1 ps of setup and +10.0 ps of hold after
repair, and 350.7 ps of insertion and 94.4 ps of skew at the slow corner
with global-route parasitics. Its detailed routing was stopped in the 1st
iteration when its machine time ran out, and was not taken up again,
since its tree was already over the 350 ps limit before routing. Its
global-route database served to find where the tree loses time.

========================================== ======= ====== ===== =========
stage on the latest branch                 cell    wire   fan   span
                                           (ps)    (ps)   out   (um)
========================================== ======= ====== ===== =========
``clkbuf_port_clk``, the trunk             25.8    21.3   2     27 x 58
``clkbuf_3_6_0_u_dfe0.setup_clk``          29.3    41.5   9     86 x 22
``clkbuf_3_7_0_u_dfe0.setup_clk``          28.4    34.4   11    52 x 29
leaf of the constants (``leaf_28``)        43.1    9.9    31    45 x 12
========================================== ======= ====== ===== =========

Every stage of the tree is an SLVT BUFx24 at 22 to 45 ps of cell delay, and
the latest registers, the constants of engine 0, sat behind level-three
nets whose wire alone took up to 41 ps. At the typical corner 21 clock pins
were over sign-off's 60 ps: ten on a leaf 58 by 14 um across, ten on one
8 by 30 um, and one register, ``write_data_q[14]`` of block
buffer 0, hung directly on a level-two net 97 by 65 um across, where its
edge took 118 ps.

Changes
=======

The tree hook now moves a register off a branch net onto the nearest leaf
below it, splits every leaf whose registers span more than 45 um, and
routes every net that feeds a buffer or a gate at 0.12 um on M5 and 0.16 um
on M6 and M7, with 0.072 um spacing, widths taken from the kit's width
tables. The ECO splits any leaf whose registers still see more than 58 ps
at the slow corner, and the latest leaves while insertion is over 330 ps,
before its skew step.

Flow
====

=============================== ===================================================
stage                           result
=============================== ===================================================
clock tree                      2 registers moved, 28 leaves split, 96 nets
                                wide; insertion 343.9 ps and skew 66.1 ps at the
                                slow corner with placement estimates, against
                                335.4 and 78.3 ps in full pass 3; setup +8.3 ps,
                                hold +4.7 ps after repair
global routing                  no overflow; M5 at 6.0%, M6 at 14.8%; setup
                                +10.4 ps and hold +10.0 ps after repair (266 hold
                                buffers); insertion 305.6 ps and skew 51.6 ps with
                                global-route parasitics; clock pins over 60 ps at
                                TT, 1 (68.5 ps), against 21 in full pass 3
detailed routing                no markers after the 5th iteration, 101 minutes
routed, before the ECO          insertion 328.9 ps and skew 72.8 ps at the slow
                                corner, 247.1 and 70.0 ps at the fast one (func,
                                the flow's extraction); one clock pin over 60 ps
                                at TT (63.1 ps)
=============================== ===================================================

The router's markers by iteration, counted from the 0th, against full
passes 1 and 2:

============ ========== =========== ===========
iteration    markers    full pass 1 full pass 2
============ ========== =========== ===========
0th          52,057     50,463      55,636
1st          8,283      7,700       11,423
2nd          6,410      5,873       10,652
3rd          198        138         2,737
4th          10         1           1,972
5th          0          1           1,664
============ ========== =========== ===========

The wide nets routed clean, so the markers of full pass 2 came from the
widths outside the tables, not from wide clock wires as such.

First ECO
=========

The first ECO of this pass ran the leaf split before the skew step. It split
the one slow leaf, whose nets then lost their extracted parasitics, so its
registers looked early to the skew step. That step then stepped 70 leaves
down in nine rounds, and the skew went from 77.8 ps to 85.1 ps and back to
81.7 ps, because a smaller leaf unloads its parent net and its neighbours
arrive earlier. Its hold repair added 506 buffers. We stopped it before its
detailed routing.

::

    Clock skew round 0: registers from 251.1 to 328.9 ps, skew 77.8 ps, 47 leaves down a size
    Clock skew round 1: registers from 246.6 to 328.9 ps, skew 82.3 ps, 47 leaves down a size
    Clock skew round 2: registers from 243.9 to 328.9 ps, skew 85.1 ps, 47 leaves down a size
    ...
    Clock skew round 8: registers from 247.2 to 328.9 ps, skew 81.7 ps, 17 leaves down a size

The ECO now runs the skew step first, on the extracted parasitics of every
net, and undoes a round that does not lower the skew. On the routed
database its first round took the skew from 72.8 to 76.5 ps and was undone,
so the tree goes to sign-off as routed, with the one leaf split.

Second ECO
==========

The second ECO (commit 5e42457) kept the tree as routed, split the one slow
leaf, and repaired 17 setup and 507 hold endpoints with 522 hold buffers.
Its legalizer moved existing cells to make room for them, and its detailed
routing stopped nine minutes into the 0th iteration:

::

    [ERROR DRT-1231] Pin u_ifft.g_stage\[8\].u_stage.g_memory.u_ram.read_data\[6\]$_DFF_P_/SE does not have access point

The ECO now locks every unchanged cell while it legalizes the new and
resized ones, so that no routed register moves under the old wires around
it.

Third ECO
=========

The third ECO (commit e23b989) held 125,751 unchanged cells in place and
routed 1,184 nets again, against 2,517 in the second, and stopped at the
same pin at the same point of its 0th iteration. The register had not
moved, so the cause is not the legalizer. We ran the ECO again up to its
routing and read the pin's net: ``net14947``, a branch of the scan enable
tree driven by the placement buffer ``place14957``, with 53 scan enable
pins across inverse stages 4, 6 and 8. We did not get as far as the cells
and wires around the pin itself, and the cause is not found. A likely one,
not yet shown, is that hold repair, which sees the scan enable paths because
the flow leaves ``scan_en`` free, changed this net, so that its whole wire
was destroyed and all 53 pins had to find access again between wires that
the ECO kept. Holding the scan enable tree out of the ECO's repair, and the
remedy that ``signoff help closing`` gives for this error (destroying the
wires of the nets around the failing pin and routing again), are the next
trials. With no time left for another ECO, the routed database before the ECO
went to sign-off as it is.

Sign-off of the routed database
===============================

``signoff run signoff/karoo_fde.toml -j 8 --record`` on the base variant's
``6_final`` (the database before any ECO) ended SIGNOFF FAIL with 22
checks passed. The ``rebuilt`` failure is only the order of the steps: the
run started while the views were being written, and the views committed
from that database pass ``signoff run --only rebuilt``.

::

    FAIL  electrical   11 of 14 items passed
            fail slew/func/FF: 24 pins over; worst _208651_/A2 0.3253 ns (at most 0.32)
    FAIL  slack        37 of 42 items passed
            fail hold/func/TT: -0.003732 ns, u_dfe0.u_constants.fold_term[4]$_DFF_P_/QN to u_dfe0.u_constants.fold[4]$_DFF_P_/D; 2 of 30494 endpoints miss
            fail setup/func/SS: -0.006727 ns, u_dfe1.u_constants.tap_table[104]$_DFF_P_/QN to u_dfe1.candidate_code[14]$_DFF_P_/D; 7 of 30501 endpoints miss
            fail hold/func/FF: -0.018477 ns, u_dfe0.u_constants.fold_term[4]$_DFF_P_/QN to u_dfe0.u_constants.fold[4]$_DFF_P_/D; 39 of 30494 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 63.395 ps (at most 60), u_dfe0.decision_tap3[24]$_DFF_P_/CLK; 1 of 14991 pins over
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row karoo_fde:ir:drop/*: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/*: nothing fails under the pending row karoo_fde:drc:rule/*: remove the row
    SIGNOFF FAIL karoo_fde (not signed off): 22 passed; failed: ir, drc, slack, electrical, rebuilt; open: clocks

The ir and drc failures are pending rows that no longer match a miss, and
the rows are gone. Shift mode misses the same hold endpoints as func at TT
and FF.

================================ ===================== =====================
figure                           full pass 1, ECO      full pass 4, routed
================================ ===================== =====================
setup, SS                        -2.7 ps, 1 endpoint   -6.7 ps, 7 endpoints
hold, FF                         -1.0 ps, 1 endpoint   -18.5 ps, 39 endpoints
hold, TT                         met                   -3.7 ps, 2 endpoints
clock pins over 60 ps at TT      16 (84.1 ps)          1 (63.4 ps)
data slew over 320 ps            2 at SS (325 ps)      24 at FF (325.3 ps)
static IR drop                   3.45% / 3.12%         0.98%
DRC markers (judged)             180                   0
``clk`` insertion and skew, SS   351.7 / 77.5 ps       328.9 / 72.8 ps
``clk`` insertion and skew, FF   255.0 / 74.9 ps       247.1 / 70.0 ps
port register spread             50 ps                 34.8 ps
power on the workload, TT        55.7 mW               57.9 mW
================================ ===================== =====================

Insertion and skew are our own ``make clock-tree`` on the flow's
extraction. Sign-off's own clock figures on this database are 265.9 ps of
mean arrival and 66.8 ps of skew at SS. Our own checks of the final layout
ran on the same database: approved cells (125,799 instances of 227 cells),
floorplan and scan targets (54.7% utilization, 0.8% SLVT), and insertion
and skew at both corners in both modes all pass.

Still open
==========

The slack, data slew and clock-pin misses are what the ECO repairs, and
its first pass at them found 17 setup and 507 hold endpoints under its
10 ps margins. They stay in ``signoff/pending`` until the ECO routes. The
DRT-1231 stop is the next thing to read.

Views
=====

``make views-build`` wrote the abstract and the three timing models from the
routed database before the ECO, and ``make views-compare`` held each model
against flat timing of the same netlist and parasitics. The slow corner:

::

                                           |      with the SDC's derates |             without derates
    arc           ports          clock     |     flat    model difference |     flat    model difference
    setup         coef_*         clk       |    176.3    144.2     -32.1 |    144.2    144.2       0.0
    setup         ring_*         ring_clk  |    387.1    363.6     -23.5 |    363.6    363.6       0.0
    setup         scan_*         clk       |     12.9    -12.0     -24.9 |    -12.0    -12.0       0.0
    setup         scan_*         ring_clk  |    -15.1    -20.3      -5.2 |    -20.3    -20.3       0.0
    setup         smp_*          clk       |    117.3     89.3     -28.0 |     89.3     89.3       0.0
    hold          coef_*         clk       |    201.0    185.1     -19.9 |    185.1    185.1       0.0
    hold          ring_*         ring_clk  |      5.3     -2.3      -9.1 |     -2.3     -2.3       0.0
    hold          scan_*         clk       |    222.7    204.5     -22.6 |    204.5    204.5       0.0
    hold          scan_*         ring_clk  |     60.0     54.3      -5.7 |     54.3     54.3       0.0
    hold          smp_*          clk       |    206.4    190.0     -23.9 |    190.0    190.0       0.0
    output late   coef_*         clk       |    611.8    626.8      15.0 |    582.7    596.9      14.3
    output late   ring_*         ring_clk  |    238.5    252.6      14.1 |    227.1    240.6      13.4
    output late   scan_*         clk       |    576.1    589.9      16.7 |    548.7    561.8      15.9
    output late   scan_*         ring_clk  |    262.7    276.9      14.2 |    250.2    263.7      13.5
    output late   sym0_*         clk       |    629.2    644.2      16.4 |    599.2    613.5      15.7
    output late   sym1_*         clk       |    577.8    594.0      17.2 |    550.3    565.7      16.4
    output early  coef_*         clk       |    443.1    566.9     123.8 |    466.4    596.7     130.3
    output early  ring_*         ring_clk  |    200.2    222.5      22.3 |    210.7    234.2      23.5
    output early  scan_*         clk       |    345.5    380.4      34.9 |    363.7    400.4      36.7
    output early  scan_*         ring_clk  |    226.9    247.1      20.1 |    238.9    260.1      21.2
    output early  sym0_*         clk       |    361.0    387.2      34.7 |    380.0    407.5      36.6
    output early  sym1_*         clk       |    376.6    401.8      30.6 |    396.4    423.0      32.2
    latency late  clk            clk       |    318.1    303.0     -15.1 |    303.0    303.0       0.0
    latency late  ring_clk       ring_clk  |     83.5     79.5      -4.0 |     79.5     79.5       0.0
    latency early clk            clk       |    212.2    223.4      11.2 |    223.4    223.4       0.0
    latency early ring_clk       ring_clk  |     63.2     66.5       3.3 |     66.5     66.5       0.0

With the derates left out, setup, hold and latency agree exactly, so those
differences are the 5% and 10% derates that the models cannot carry. The
early outputs differ because the model gives the late clock-to-output for
early paths too. The typical and fast corners show the same pattern at a
smaller size (``doc/integration.rst``, Models against flat timing).
