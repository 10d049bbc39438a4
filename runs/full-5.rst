=====================================================
Full pass 5: fifteen threads and an ECO of its own
=====================================================

The fifth pass of the full-size ``karoo_fde``, built by the steps of
``make signoff`` from a clean checkout with an empty ``build/``: the flow
to routing and finish at commit 23da705, the ECO and the views at commit
bfaccde. Against full pass 4 it runs global placement and detailed routing
on fifteen threads, moves the leaf split into one procedure shared by the
tree hook and the ECO, drops the clock gate cloning from the tree hook, and
gives the ECO routing of its own. It also takes sign-off's power and
static drop at the slow corner, and gives the top timing models and
constraints that stand alone.

Fifteen threads
===============

The flow now runs fifteen threads on whatever cores make may use, so a run
repeats exactly on a machine of any size. On this machine the database came
out as full pass 4's: the same router markers in every iteration of the
detailed routing (52,057, 8,283, 6,410, 198, 10 and 0), and the routed
DEF is line for line full pass 4's. Only detailed routing gains. Global placement
spends most of its 24 minutes in the timing-driven and routability-driven
passes, which use a thread or two.

============================ ============== ===============
stage (``make stage-times``) full pass 4,   full pass 5,
                             8 threads      15 threads
============================ ============== ===============
synthesis                    5:54           5:34
floorplan                    1:30           1:18
global placement             25:40          25:18
resize and detailed place    4:13           3:14
clock tree and repair        5:22           4:20
global routing and repair    17:21          17:40
detailed routing             1:40:48        54:39
fill, final database, report 5:56           5:35
============================ ============== ===============

The ECO's DRT-1231 found
========================

Full pass 4's second and third ECOs stopped in the 0th iteration of their
detailed routing, with the wires of every untouched net kept:

::

    [ERROR DRT-1231] Pin u_ifft.g_stage\[8\].u_stage.g_memory.u_ram.read_data\[6\]$_DFF_P_/SE does not have access point

We ran the fourth ECO's repair and legalization again on full pass 4's
routed database (commit 23da705, with the ECO script of that commit) and
read the preferred access point of every signal pin before the ECO and
after its placement, with the router's own ``pin_access``. Not one
preferred access point moved, the failing pin's among them (1215, 45 in the
cell, the same before and after), and a fresh ``pin_access`` on the routed
database before the ECO also gave every stored point back. So the cause is
not a cell that the legalizer put on a neighbour's access point.

The pin's geometry and its net's kept wire show the cause:

::

    PIN inst at 163350 117180 orient R0 master SDFHx1_ASAP7_75t_L
    PIN preferred access point 1215 45 layer M1
    PIN shape M2 163561 117216 164579 117234
    NET net14947 wire ... pins 54
          NEW M2 ( 163590 117225 0 ) ( 163593 * 0 )
          NEW M2 ( 163197 117225 0 ) ( 163590 * )

The scan enable pin of ``SDFHx1`` has an M2 bar about 1 um long, and its
only access point lies at its east end, x = 164.565 um. The first routing
brought the scan enable net in on M2 from the west, straight onto the bar,
and cut the wire at x = 163.590 um with no end extension. That is a worker
edge of the router's 0th iteration: the routing cells are 0.57 um, a
worker is seven of them (3.99 um), and 163,590 is 41 of those. In an
incremental routing the router takes a pin into a worker when a kept wire
of its net ends on the pin inside the worker, and then wants one of the
pin's access points inside the same worker. The worker west of the edge
holds the cut end, which lies on the bar, but not the access point, 0.975
um east, so it stops. The first routing never meets this, since its 0th
iteration routes from the access points and its later iterations shift the
workers. That is our reading of the router's worker set-up in its source,
not traced in a run; the wire end on the edge and the access point beyond
it are read from the database. Nothing of it depends on what the ECO changed, which is why
the second and third ECOs stopped at the same pin.

``flow/eco_route.tcl`` now reads every kept wire with the wire decoder,
finds each segment end without extension that lies on a worker edge and on
a pin of its own net, and routes that net again when the pin's preferred
access point lies outside a worker that holds the end. On full pass 4's
routed database it found three nets: ``net14947`` (the pin above) and two
scan enable nets whose cut ends lie 9 nm from their pins' access points.
A search for every cut end on a pin, not only those on a worker edge, flags
1,836 nets. The router's access stubs also end without extension, and we
take their ends to be access points of the pins, which the database does
not let us read (only the preferred point of each pin is stored), so we
keep to the edges. Were a pin missed, the script removes the named net's wire, keeps the
database and leaves a flag, and ``make eco`` starts another attempt from
there (three at most).

The ECO's own routing
=====================

With the cut ends found, ``eco_route.tcl`` keeps every wire of the first
routing but those of the changed nets and the three above. We ran it on
full pass 4's routed database (flow variant ``eco1``, commit 23da705 with
the routing script of this pass, 8 threads). The router passed the point
where the second and third ECOs had stopped and routed 1,187 nets in 47
minutes, against 94 for the fourth ECO's full reroute:

::

    [INFO DRT-0199]   Number of violations = 2888.     (0th iteration, 16:24)
    [INFO DRT-0199]   Number of violations = 102.      (2nd)
    [INFO DRT-0199]   Number of violations = 2.        (3rd)
    [INFO DRT-0199]   Number of violations = 1.        (4th to 64th)
    violation type: Metal Spacing
        srcs: net:clknet_3_7_0_u_dfe0.setup_clk net:clknet_2_3__leaf_u_dfe0.engine_clk
        bbox = (210.4800, 41.1640) - (210.5040, 41.2320) on Layer M5

``clknet_2_3__leaf_u_dfe0.engine_clk`` feeds the leaf that the ECO split,
so it was routed again, and its wide M5 wire met the kept wide wire of a
neighbouring clock net. The router left that marker for 60 iterations.
Full pass 5's ECO below met it again, with a second one on M6.

The timing of that database, read with the flow's extraction in OpenSTA
(the same script gives +1.48 ps of setup and +3.82 ps of hold on release
1.0, equal to sign-off's), was worse than after the full reroute:

================================= ================= =================
figure                            fourth ECO, full  ``eco1``, changed
                                  reroute           nets only
================================= ================= =================
setup, SS                         +1.48 ps          -3.68 ps
                                  (``decision_      (``candidate_
                                  chain[12]``)      code[44]`` of
                                                    engine 0)
hold, FF                          +3.82 ps          -0.58 ps
                                  (``read_word[1]``) (``read_word[1]``)
================================= ================= =================

Both ECOs repaired to 10 ps on the first routing's parasitics, and both
lost most of it once routed. The repair reads the extracted parasitics of
the first routing, so every net that it creates or changes has none and is
timed without wire, which is optimistic for setup. The hold miss sits on a
register of the split leaf: both of the split leaf's nets lose their
parasitics too, and without wire their registers look clocked early. Three
changes follow in ``eco.tcl``:

- Setup is repaired to 20 ps. On full pass 4's routed database that is 30
  endpoints and 118 resized cells, against 17 and 38 at 10 ps.
- Each net of a split leaf gets a load, the wire capacitance of a star from
  its pins' middle at the platform's clock estimate (0.1445 fF/um): 5.1 fF
  and 20.9 fF on pass 4's one split leaf.
- The registers on a split leaf get 18 ps of hold uncertainty, 10 ps more
  than the SDC's, while hold is repaired, and the SDC's afterwards. That
  took three more endpoints and two more buffers (510 and 524, against 507
  and 522). A hold margin of 15 ps everywhere would have taken 2,854
  endpoints.

Full pass 5's ECO
=================

The ECO ran on full pass 5's routed database with ``make eco`` at commit
bfaccde. Its repair and legalization took 4 minutes 15 seconds on fifteen
threads, split the one slow leaf of engine 0 and repaired 30 setup and 510
hold endpoints (118 cells resized, 524 hold buffers), touching 1,456 nets.
Its routing found the same three cut ends as on full pass 4 and stopped on
the same two clock nets. Three attempts, each on the same legalized
database:

=============================== ============ ============ ==================
attempt (commit)                0th          last         left
                                iteration    iteration
=============================== ============ ============ ==================
changed nets, then the nets of  4,176        2            2 markers
both markers again (bfaccde)    then 126
changed nets, then every wire   4,176        2            2 markers
within 5 um of a marker         then 3,120
(f61dc9c), 1,263 nets
changed nets, then every wire   4,176        stopped      not run
from the guides (7482e16)                    after the
                                             0th
=============================== ============ ============ ==================

::

    violation type: Metal Spacing
        srcs: net:clknet_3_7_0_u_dfe0.setup_clk net:clknet_2_3__leaf_u_dfe0.engine_clk
        bbox = (210.4800, 41.1640) - (210.5040, 41.2320) on Layer M5
    violation type: Metal Spacing
        srcs: net:clknet_3_7_0_u_dfe0.setup_clk net:clknet_2_3__leaf_u_dfe0.engine_clk
        bbox = (187.1000, 41.2800) - (187.1320, 41.3120) on Layer M6

Each of the first two attempts took about 50 minutes on fifteen threads,
two detailed routings of about 25 minutes, most of it the router's pin
access (5 minutes) and 0th iteration (9 minutes) over the whole die. The
markers stayed at the same places to the nanometre, whatever we freed
around them. Around both markers (1.5 um either side and 0.6 um above and
below) the legalized cells are those of the fourth ECO's final database,
cell for cell, and that ECO's full reroute from its guides ended clean. So the cause lies in what the
two wide nets meet farther out, or in how the router treats two wide nets
of which the rest of the block is kept, and it is not found. The ECO now
falls back to the full reroute when markers outlast 10 iterations. That
fallback was started on full pass 5's legalized database at commit 7482e16
and stopped by hand after the 0th iteration of its first routing (4,176
markers, as before), since its full reroute could not finish in the time
left. The fallback itself has not run, no ECO of this pass has finished,
and nothing of it went to sign-off.

Timing models that bound the block
==================================

Release 1.0's models came from ``write_timing_model``, which drops the
SDC's derates and gives the late clock-to-output for early paths as well.
``scripts/write_liberty.tcl`` now measures every port arc on the flat
netlist with its SPEF and the SDC's derates, one corner a session, and
writes the figures into a late model (``karoo_fde_CORNER.lib``, read with
``read_liberty -max``) and an early one (``karoo_fde_CORNER_early.lib``,
``-min``). ``make views-compare`` reads the models in a wrapper with no
derate on the model's arcs and fails on any figure more than 1 ps on the
optimistic side, on an arc that one side lacks, and on a figure that it
cannot read. On the release 1.0 database (helper build of commit 49d7731)
the new models pass at every corner, and release 1.0's committed models
fail:

::

    setup         coef_*     clk       |    173.8    141.6      -17.9 |      -32.2      -17.9
      early         coef_ready       clk       fall load 10       -153.9
    FAIL: 3155 optimistic, 0 missing and 0 unreadable of 3238 figures at the slow corner
    FAIL: 3070 optimistic, 0 missing and 0 unreadable of 3238 figures at the typical corner

The largest pessimism that the new models add is 0.0 ps on every input
check and clock path, and at the SDC's 10 fF at most 0.4 ps on a late
output and 0.2 ps on an early one (10.8 ps at some load of the table, from
the interpolation between the measured loads). ``make views-compare-negative``
shortens one setup check by 2 ps and must see the comparison name it.

The figures assume ideal edges at the block's pins, since the models'
checks are single values and the views leave the SDC's driving cell out.
Measured once at the slow corner with the SDC's ``BUFx4`` on the pins, the
input setup grew by 5.5 to 31.7 ps and the clock latency by 10.9 ps on
``clk``. The integration notes give these figures to the top.

Constraints that stand alone
============================

``scripts/write_top_sdc.tcl`` resolves each mode's SDC on the final
netlist, one corner a session, and writes plain SDC with numbers and
object queries only, the exceptions' reasons kept. The port budgets count
from the mean clock arrival, which the flow's SDC finds in a different
register at each corner, and a plain file can name only one.
``u_ring.chain[19]`` serves ``ring_clk`` exactly, and the register chosen
for ``clk`` lies within 0.80 ps (func) and 0.83 ps (shift) of each corner's
own. ``make views-sdc-check`` reads each file in sta with no warning and
no unmatched object and holds worst setup, worst hold and every port's
slack to the block's own SDC within 1.0 ps at every corner. Worst hold
matched to 0.000 ps everywhere and worst setup in four of six cases. In
the functional mode at the typical and fast corners ``coef_valid`` sets
the worst setup, and it is 0.114 ps and 0.802 ps off. At 0.1 ps the
check fails, and release 1.0's copies fail on every line that sources the
helper or tests a variable. ``make views-sdc-check-negative`` moves the
sample budget by 5 ps and must see the check fail.

The flow's final report and sign-off's drop
===========================================

The final report of the flow (``6_report.log`` of both variants) prints a
worst static drop of 5.39% on ``VDD`` and 5.13% on ``VSS``:

::

    Net              : VDD
    Corner           : slow
    Total power      : 2.28e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 3.39e-02 V
    Percentage drop  : 5.39 %

That figure rests on a different power than the specification's. The
flow's report runs at the slow corner with OpenSTA's default activity,
since it has no workload, and with the macros' own Liberty power. On the
release 1.0 database ``scripts/stock_ir.tcl`` (now ``make stock-ir``) gives
the same 228 mW and breaks it down: 145 mW of it is combinational logic switching at the default
activity, and the macros' Liberty gives 32.9 mW. The worst point is the
M1 rail of ``_207612_`` (a NAND2 of engine 0) at (181.2, 118.0) um for
``VDD`` and a filler beside it at (181.0, 118.3) um for ``VSS``, the
densest logic of the engines, farthest from the M9 straps' feed. Fed over
every strap (``-source_type STRAPS``) the drop is the same, so the grid is
not the difference.

Sign-off measures the drop at the power that the workload gives: every
pin's activity from the bench's sustained workload on the final netlist,
the macros at the figures that the specification assumes (2 mW for each
``fakeram_256x64``, 1.2 mW for each register file, on top of their
Liberty power), and the supply fed over the block's M9 pins. That is the
specification's condition, a limit of 3% a rail assuming those macro
figures. The specification also sets its targets at the slow corner, and
sign-off took power at its default, the typical corner. The configuration
now names the slow corner, and on the release 1.0 database
``signoff run --only power,ir`` gave:

=========================== ============ ============
figure                      typical      slow
                            (release     (this pass's
                            run)         setting)
=========================== ============ ============
power on the workload       57.95 mW     55.72 mW
of it the macros            37.36 mW     37.36 mW
leakage                     1.44 mW      2.49 mW
static drop                 0.98%,       1.07%,
                            6.87 mV      6.75 mV
=========================== ============ ============

The flow's 5.39% and sign-off's 1.07% differ by the activity, not by the
grid: 228 mW against 55.7 mW at the same corner.

Continuous integration on any machine
=====================================

``.ci/run`` now takes its cores from the allowed CPU list: the function
checks get the upper half in the background, and the flow the rest. It
installs verilator, iverilog, Tcl, make, g++ and numpy when they are
missing. On fresh clones of commit 23da705 with this script it passed 13
of 13 steps plainly in 1,209 s, and under ``taskset -c 0-7 env HOME=`` in
1,355 s, with the flow on four cores. Both runs placed the same database
(the same SHA-1 of ``3_place.odb``). In a mount namespace with Debian's
simulators and numpy removed, the install step installed them and the
tools step passed. Debian's Icarus Verilog 12.0 then fails ``reset-x``
(1,221 samples with an unknown control output), since it leaves the cell
models' delayed clock and data undriven. The machine's Icarus 13 passes,
and CI installs Debian's only where no ``iverilog`` is found.

What was not run or stays open
==============================

- No ECO of full pass 5 finished, so this pass has no sign-off run, no
  views from its database and no own checks of its final layout. The views
  and SDC checks ran on release 1.0's database only.
- The ECO's incremental routing of full pass 4's and full pass 5's
  databases left two spacing markers between two wide clock nets that
  three attempts could not clear; the full reroute fallback is written but
  has not run.
- The ECO's margins (20 ps of setup, the split leaf's load and hold
  uncertainty) were read on the legalized database only; no routed
  database with them has been timed.
- No uninterrupted ``make signoff`` from an empty ``build/`` has been made,
  so its total time on this machine is not measured. From the stages
  above it would be about 1 hour to global routing, 55 minutes of detailed
  routing, 6 minutes of finish, then the ECO (4 minutes, about 25 for its
  incremental routing, and about 55 more when it falls back), the views
  (about 10 minutes on three sessions), their checks and sign-off, an
  estimate, not a run.
- The stage times of full pass 5 come from a machine that also ran the ECO
  trials and the helpers' timing sessions beside it.
