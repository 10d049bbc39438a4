===============================================
Full pass 4: wide clock wires and split leaves
===============================================

The fourth pass of the full-size ``karoo_fde``, built by ``make signoff``
from a clean checkout with an empty ``build/`` on 8 cores. The placement
stage ran at commit 07ed3bb and the rest at commit be673ec; nothing between
them touches synthesis, the floorplan or placement, and the placed database
is bit for bit full pass 2's. Against full pass 3 it changes the tree hook
(commit e8f77b5) and the ECO (commit be673ec). Its fourth ECO, at commit
061c813, routed and went to SIGNOFF PASS; its views are commit 1adf2f0's.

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

Fourth ECO
==========

Before the fourth ECO we ran the third one's script again up to its
detailed routing and read the database there. The register behind the
stop, ``u_ifft.g_stage[8].u_stage.g_memory.u_ram.read_data[6]``, had the
master, place and orientation that it had before the ECO, every cell
within 3 um of it in its own row and the rows beside it was unchanged, and
its scan enable net ``net14947`` was not among the 1,184 touched nets and
still had its wire. So hold repair had not changed that net, and the likely
cause that the third ECO named is ruled out. The pin access step of that
routing had found access points for every pin (``#stdCellPinNoAp = 0``), so
the stop came later. We take it that the router tore up part of the kept
net near a new wire and had to join the pin again, and we did not find why
it then had no access point.

The fix (commit 061c813) is the second remedy that ``signoff help closing``
gives for this error: the ECO removes every signal wire after its global
routing and routes the whole block again from the guides, keeping the placement,
the tree and the repairs. It repaired what the earlier ECOs found: one
slow leaf split, one slew net buffered, 17 setup endpoints (38 cells
resized) and 507 hold endpoints (522 hold buffers), all with 10 ps of
margin. Its routing ran in 94 minutes:

============ ========== ==========================
iteration    markers    full pass 4, first routing
============ ========== ==========================
0th          51,912     52,057
1st          7,936      8,283
2nd          6,227      6,410
3rd          165        198
4th          9          10
5th          9          0
6th          0
============ ========== ==========================

Sign-off of the ECO's database
==============================

``signoff run signoff/karoo_fde.toml -j 8 --record`` on the ECO variant's
``6_final``, with the views built from it, failed only on the five rows of
``signoff/pending``, under which nothing failed any more. With the rows
removed and the views committed (commit 1adf2f0), the same command ended
SIGNOFF PASS, and ``runs/signoff.csv`` is that run's record.

================================ ===================== =====================
figure                           full pass 4, routed   full pass 4, ECO
================================ ===================== =====================
setup, SS                        -6.7 ps, 7 endpoints  +1.5 ps
hold, FF                         -18.5 ps, 39          +3.8 ps
hold, TT                         -3.7 ps, 2            +13.0 ps
worst clock pin slew at TT       63.4 ps               44.4 ps
worst data slew at FF            325.3 ps              255.3 ps
static IR drop                   0.98%                 0.98% (6.9 mV)
DRC markers (judged)             0                     0
``clk`` insertion and skew, SS   328.9 / 72.8 ps       327.8 / 72.1 ps
``clk`` insertion and skew, FF   247.1 / 70.0 ps       244.3 / 67.6 ps
``ring_clk`` insertion and skew  111.7 / 8.2 ps        111.0 / 6.7 ps
port register spread             34.8 ps               33.6 ps
power on the workload, TT        57.9 mW               58.0 mW
placed cells                     125,799               126,313
utilization                      54.7%                 54.8%
================================ ===================== =====================

The worst setup path at the slow corner is now the engine's decision loop,
``u_dfe0.decision_loop[2]`` to ``u_dfe0.decision_chain[12]``, at +1.5 ps.
The worst hold path at the fast corner is ``u_dfe0.step[2]`` to
``u_dfe0.read_word[1]`` at +3.8 ps. The shift mode has the same hold paths
and +952 ps of setup. Insertion and skew are our own ``make clock-tree``
on the flow's extraction. Our own checks of the final layout all pass:
approved cells (126,313 standard cells of 231 masters, none off the list),
floorplan and scan targets (54.8% utilization, 0.9% SLVT), insertion and
skew at both corners in both modes, scan shift through the nine chains of
the routed netlist, and the four-state reset.

Routing the whole block again makes the ECO about as long as the first
routing. Its repair aimed at 10 ps of margin on the first routing's
parasitics, and after the new routing and extraction 1.5 ps are left on
the worst setup path at the slow corner.

Views
=====

``make views-build`` wrote the abstract and the three timing models from the
ECO's database, and ``make views-compare`` held each model against flat
timing of the same netlist and parasitics. The slow corner:

::

                                           |      with the SDC's derates |             without derates
    arc           ports          clock     |     flat    model difference |     flat    model difference
    setup         coef_*         clk       |    173.8    141.6     -32.2 |    141.6    141.6       0.0
    setup         ring_*         ring_clk  |    386.8    363.3     -23.5 |    363.3    363.3       0.0
    setup         scan_*         clk       |     13.9    -10.9     -24.8 |    -10.9    -10.9       0.0
    setup         scan_*         ring_clk  |    158.1    144.5     -13.7 |    144.5    144.5       0.0
    setup         smp_*          clk       |    114.4     86.5     -27.9 |     86.5     86.5       0.0
    hold          coef_*         clk       |    199.1    183.2     -20.1 |    183.2    183.2       0.0
    hold          ring_*         ring_clk  |      7.8      0.2      -9.2 |      0.2      0.2       0.0
    hold          scan_*         clk       |    175.0    156.8     -22.6 |    156.8    156.8       0.0
    hold          scan_*         ring_clk  |    -87.4   -100.0     -12.6 |   -100.0   -100.0       0.0
    hold          smp_*          clk       |    207.2    190.8     -24.0 |    190.8    190.8       0.0
    output late   coef_*         clk       |    611.5    626.4      15.0 |    582.3    596.6      14.3
    output late   ring_*         ring_clk  |    237.7    251.8      14.1 |    226.4    239.8      13.4
    output late   scan_*         clk       |    576.4    590.1      16.7 |    548.9    562.0      15.9
    output late   scan_*         ring_clk  |    264.4    278.5      14.2 |    251.8    265.3      13.5
    output late   sym0_*         clk       |    632.3    647.3      16.4 |    602.2    616.5      15.7
    output late   sym1_*         clk       |    573.4    589.6      17.2 |    546.1    561.5      16.4
    output early  coef_*         clk       |    442.7    566.6     123.9 |    466.0    596.4     130.4
    output early  ring_*         ring_clk  |    199.6    222.0      22.4 |    210.1    233.7      23.6
    output early  scan_*         clk       |    345.4    380.3      34.9 |    363.6    400.3      36.7
    output early  scan_*         ring_clk  |    228.4    248.4      20.1 |    240.4    261.5      21.1
    output early  sym0_*         clk       |    361.6    387.9      34.7 |    380.7    408.3      36.6
    output early  sym1_*         clk       |    376.5    401.9      30.4 |    396.4    423.0      32.0
    latency late  clk            clk       |    317.0    301.9     -15.1 |    301.9    301.9       0.0
    latency late  ring_clk       ring_clk  |     82.8     78.9      -3.9 |     78.9     78.9       0.0
    latency early clk            clk       |    211.9    223.0      11.2 |    223.0    223.0       0.0
    latency early ring_clk       ring_clk  |     63.8     67.1       3.4 |     67.1     67.1       0.0

With the derates left out, setup, hold and latency agree exactly, so those
differences are the 5% and 10% derates that the models cannot carry. The
early outputs differ because the model gives the late clock-to-output for
early paths too. The typical and fast corners show the same pattern at a
smaller size (integration notes, Models against flat timing).

Against the models before the ECO, only the ring chain's scan input moved
far, from a hold check of 60.0 ps to -87.4 ps and a setup check of -15.1 ps
to 158.1 ps at the slow corner, because the ECO's hold repair put a hold
buffer (``hold18037``) behind ``scan_in[8]``.
