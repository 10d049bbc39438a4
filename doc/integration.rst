===========================
Karoo-FDE integration notes
===========================

Karoo-FDE equalizes one spatial stream of the 60 GHz single-carrier receiver.
The hardened block, ``karoo_fde``, takes a pair of 6-bit complex samples per
cycle of the 900 MHz ``clk`` on its west edge. It runs each 512-sample
block through a 512-point transform, multiplies every bin by its MMSE
feedforward coefficient, transforms back, and hands the blocks alternately to
two decision-feedback engines. Each engine cancels eight postcursor taps and
streams one soft symbol per cycle to the demapper on its own lane on the east
edge. The channel estimator loads the coefficients between packets through
the north edge, and a register ring on ``ring_clk`` at the south edge holds
the configuration. The block is flat, built on ASAP7 with the approved cell
list and ten SRAM macros, and the baseband top places two instances of it,
one per spatial stream.

Outline
=======

======= ===================== ==========
area    width by height, um   um2
======= ===================== ==========
die     241.056 by 151.47     36,513
core    238.896 by 149.31     35,670
======= ===================== ==========

The core is 553 rows by 4,424 sites (1.600:1) inside a margin of 1.08 um on
every side. The outline was fixed at RTL freeze (the block plan, RTL freeze),
and the release is built in it. The long side runs west to east. We built and
timed the block in R0, and the edges named in these notes are those of R0. An
instance that the top mirrors or rotates carries its pins and supply straps
to the matching edges.

The abstract in ``views/`` is release 1.1's, from the signed-off database
of full pass 6 after its ECO, in the outline above. It equals release
1.0's.

Pins
====

The block has 152 signal pins and the two supply pins. The pin script
(``flow/pins.tcl``) gives each interface a window on its edge. Pins on the
west and east edges are on M4 and those on the north and south edges on M5.
The west and east windows are set from the middle of the die's height. The
north and south windows stretch the block plan's x positions, which were
drawn for a core 191 um wide, by the core width over 191 (1.2508). Only
``clk`` is placed at a fixed point. Inside every other window the pin placer
orders the pins after global placement, so the order of the bits and each
pin's exact position are those of the release's LEF.
The table gives the windows in die coordinates for the release outline.

====== ====== =================================================== ===== ================================
edge   layer  ports                                               pins  window, um
====== ====== =================================================== ===== ================================
west   M4     ``smp_*``                                           29    y 63.735 to 87.735, centered
north  M5     ``coef_*``                                          51    x 78.627 to 103.327
east   M4     ``sym0_*``                                          22    y 90.735 to 120.735
east   M4     ``sym1_*``                                          22    y 30.735 to 60.735
south  M5     ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``    19    x 26.095 to 71.380
south  M5     ``ring_*`` (with ``ring_clk`` and ``ring_rst_n``)   7     x 72.380 to 81.380
south  M5     ``clk``                                             1     x 82.380, 0.024 by 0.192 um
south  M5     ``rst_n``                                           1     x 83.380 to 87.380
====== ====== =================================================== ===== ================================

The ``coef_`` window lies above the coefficient RAM, ``sym0_`` is in the
north half of the east edge and ``sym1_`` in the south half. Along the south
edge the scan ports, the ring, ``clk`` and ``rst_n`` follow each other from
west to east, all west of the block buffers. ``clk`` sits on the M5 track
nearest the plan's x of 65 um, stretched.

The committed abstract, from the release's layout, has its pins on these
layers and sides. We read it for those and not pin by pin.

Supply
======

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They run south
to north across the core, 1.6 um wide, with 1.6 um between a ``VDD`` strap and
its ``VSS`` neighbour, and each net repeats every 10.8 um. The top's grid
joins them on M9. Below M9 the block has its own grid, with M1 and M2 rails,
straps on M5 to M7 and a mesh on M8. The abstract obstructs M8 over the whole
die, so the top makes no supply connection there.

The specification allows a static IR drop of 3% a rail at the slow corner,
18.9 mV at 0.63 V (the block plan, Power grid). The drops at the two levels
add, so the limit is shared between the top and the block. The block's own
drop, measured from its M9 pins, is its share. On release 1.1's routed
database sign-off measured 1.07% (6.75 mV) at the slow corner on the
workload, so the top has about 1.9% left. The flow's own final report
prints over 5% for the same kind of database, at an activity that is not
the workload's (run record "Full pass 5"). The top must keep
its drop from its supply to the block's M9 straps within 3% less that share.
The block's analysis adds 2 mW of static power for each ``fakeram_256x64``
and 1.2 mW for each register file to the macros' own power, as the
specification asks.

Clocks
======

============ ========== ========== ======================
clock        func       shift      uncertainty
============ ========== ========== ======================
``clk``      1.111 ns   10 ns      35 ps setup, 8 ps hold
``ring_clk`` 10 ns      10 ns      35 ps setup, 8 ps hold
============ ========== ========== ======================

Both clocks enter on the south edge. ``ring_clk`` is asynchronous to
``clk``, and the block has no divider, mux or generated clock, so the top
needs no phase relation between the two. The crossings inside the block are
synchronizers and the qualified configuration transfer (the interface
specification, Configuration transfer). The SDC derates cells and nets by 5%,
and the macros, which have only typical views, by 10%.

Insertion delay and skew
------------------------

The specification limits the insertion delay of ``clk`` to 350 ps and its
skew to 80 ps at the slow corner, because the front end and the demapper
share this clock without retiming. The registers on port paths hang on
ungated leaves within 55.6 ps of the mean arrival, sign-off's limit, and
this spread is the skew that the front end and the demapper see across the
block's ports.

The timing models carry the clock's arrival at the block's registers as
clock tree paths (rising edge), the earliest with the SDC's early derate and
the latest with its late one. From release 1.1's routed database (commit
6b54fec) they are the following.

========= ============== ============== ================== ==================
corner    ``clk``        ``clk``        ``ring_clk``       ``ring_clk``
          earliest, ps   latest, ps     earliest, ps       latest, ps
========= ============== ============== ================== ==================
slow      211.9          318.3          63.3               83.8
typical   170.7          266.6          53.0               71.5
fast      149.5          241.1          47.8               65.6
========= ============== ============== ================== ==================

On the same database our clock check measured 329.1 ps of insertion delay
and 73.4 ps of skew at the slow corner, and 245.9 and 69.2 ps at the fast
corner, with the SDC's derates (run record "Full pass 6", Own checks).
Sign-off put every register on a port path within 34.4 ps of the mean
arrival, which is 265.6 ps at the slow corner, 214.3 ps at the typical and
188.4 ps at the fast one.

Balancing at the top
--------------------

The models carry the block's clock latency on ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``. Since the derates move
both ends outward, the midpoint of the two lies about 2 ps later than the
midpoint of the nominal arrivals at every corner. The top builds its tree
so that the block's ``clk`` pin is reached earlier than the top's own
registers on these interfaces by the block's mean arrival, which lies between
the two, because the port budgets assume that the front end and the demapper
are clocked at that mean. OpenROAD's tree builder reads these attributes from the model
unless it is given ``-no_insertion_delay``. After the tree, the top should
check that its registers on the ``smp_``, ``coef_`` and ``sym`` paths line
up with the block's mean arrival and not with one end of the range.

Port budgets
============

Every port but the clocks and resets is timed on one clock, and its budget
counts from the mean clock arrival at the block's registers (the interface
specification, Ports). The SDC sets each port delay with its reference pin
at the register nearest that mean. An input budget is the time that the top
may take from that clock edge to the block's pin. An output budget is the
time that the top's path from the pin to its capturing register may take,
setup included. The block uses the rest of the period less the 35 ps setup
uncertainty. Every port has a minimum delay of 0.

=================== ============================================= ===== ============ ============== ================
interface           ports                                         dir   clock        budget, ps     specification
=================== ============================================= ===== ============ ============== ================
samples             ``smp_*``                                     in    ``clk``      450            450 ps
coefficient port    ``coef_valid``, ``coef_first``,               in    ``clk``      560            560 ps each way
                    ``coef_data``
coefficient port    ``coef_ready``                                out   ``clk``      560            560 ps each way
soft symbols        ``sym0_*``, ``sym1_*``                        out   ``clk``      500            500 ps
register ring       ``ring_in``, ``ring_shift``,                  in    ``ring_clk`` 4,000          4 ns each way
                    ``ring_update``, ``ring_capture``
register ring       ``ring_out``                                  out   ``ring_clk`` 4,000          4 ns each way
scan chains 0 to 7  ``scan_in[7:0]``, ``scan_out[7:0]``           both  ``clk``      444 in func,   none
                                                                                     4,000 in shift
scan chain 8        ``scan_in[8]``, ``scan_out[8]``               both  ``ring_clk`` 4,000          none
=================== ============================================= ===== ============ ============== ================

The specification gives the scan ports no budget, so the SDC gives each way
40% of the period. The shift SDC keeps the functional budgets on the
functional ports. The block was closed with a ``BUFx4_ASAP7_75t_R`` driving
every input and 10 fF on every output, and the models' arcs take the top's
real drivers and loads.

Timing models
=============

The top times its paths to the block with Liberty models in place of the
block's netlist. Each corner has a late model and an early model, which
``make views`` writes from the routed database and ``make views-compare``
checks against flat timing of the same database.

===================================== ========================= ==============================================
file                                  read with                 holds
===================================== ========================= ==============================================
``karoo_fde_slow.lib``,               ``read_liberty -max``     setup and hold checks, latest clock-to-output,
``karoo_fde_typical.lib``,                                      largest output slews, clock tree paths
``karoo_fde_fast.lib``
``karoo_fde_slow_early.lib``,         ``read_liberty -min``     the same checks, earliest clock-to-output,
``karoo_fde_typical_early.lib``,                                smallest output slews, the same clock tree
``karoo_fde_fast_early.lib``                                    paths
===================================== ========================= ==============================================

How the models are made
-----------------------

One OpenROAD session a corner (``scripts/write_liberty.tcl``) reads the
final database and SPEF with the kit's libraries of that corner and the
functional SDC, with ``scan_en`` held at 0 and without ``set_driving_cell``.
It measures every arc at the block's pins with the SDC's derates
(``scripts/port_arcs.tcl``) and keeps the figures in
``build/views/arcs/flat_CORNER.tsv``. ``write_timing_model`` then gives the
model's ports and arcs, and the script replaces every figure in them with the
measured one. One corner a session matters, since with several corners
loaded the fast model got the slow corner's clock-to-output.

=================== ======================================= ==================================================
arc                 in the model                            figure
=================== ======================================= ==================================================
input setup         ``setup_rising``, one value for a       the largest over the pin's registers of the data
                    rising and one for a falling input      delay from the pin, less the capture clock's
                                                            latency, plus the setup or recovery time
input hold          ``hold_rising``, as above               the largest over the pin's registers of the
                                                            capture clock's latency, less the data delay,
                                                            plus the hold time
clock-to-output     ``rising_edge``, over the output load   the latest arrival after the clock edge at the
                                                            clock pin (late model), or the earliest (early
                                                            model)
output slew         ``rise_transition``,                    the largest (late model) or the smallest (early
                    ``fall_transition``                     model)
clock tree path     ``min_clock_tree_path``,                the earliest and the latest clock arrival at the
                    ``max_clock_tree_path``                 block's registers
=================== ======================================= ==================================================

Every figure takes the derate that makes it worse, so a setup figure has the
data delay derated late and the clock latency early, and a hold figure the
other way round. The setup arcs of ``rst_n`` and ``ring_rst_n`` are the
recovery checks at their synchronizers in the same form.

The clock-to-output and slew tables run over 2.88, 5.76, 10, 23.04, 46.08,
92.16 and 184.32 fF, the kit's load axis of the output buffers with the
SDC's 10 fF in place of 11.52 fF. The session also measures at the midpoints
between these loads. Where flat timing bows away from the straight line that
OpenSTA interpolates, both ends of that segment move outward by the gap, so
the tables stay on the safe side at the midpoints as well. Note that OpenSTA keeps a net's
parasitics reduced with the load of its first delay calculation, so the
session reads the SPEF again after each ``set_load``. Without that, every
load below the SDC's 10 fF gave the 10 fF figures. The output pins carry no
capacitance, because OpenSTA adds an output pin's capacitance to the load
that the pin drives, and the flat figures already include the block's own
net up to the pin.

``make views-build`` took 10 minutes 27 seconds on three sessions
(``-j3``) on release 1.1's database, nearly all of it in these sessions,
which read the SPEF again 13 times each.

Reading the models at the top
-----------------------------

The top reads the late model with ``-max`` and the early one with ``-min``.
The block's derates are already in every figure, so the top puts a derate of
1.0 on the model's own arcs and keeps its own derates for its cells and
nets. In OpenSTA, for the slow corner:

.. code-block:: tcl

   read_liberty -max views/karoo_fde_slow.lib
   read_liberty -min views/karoo_fde_slow_early.lib
   read_verilog baseband_top.v
   link_design baseband_top
   read_spef baseband_top.spef
   read_sdc baseband_top.sdc

   # the block's derates are inside its models
   set block_models [get_lib_cells */karoo_fde]
   foreach type {-cell_delay -cell_check} {
       set_timing_derate -early $type 1.0 $block_models
       set_timing_derate -late $type 1.0 $block_models
   }

Both models carry the same checks, so a top that reads the late model alone
still gets setup and hold at the pins right, but it then takes the late
clock-to-output for early paths and hides hold on the paths from the block.
A top that leaves its own delay derate on the models only moves their
clock-to-output outward, which costs margin. A ``-cell_check`` derate would
scale the check values, some of which are negative (``rst_n``), so we ask for
1.0 on both. We read the models one corner a session, which is how the
comparison below reads them, and have not tried several corners in one
session.

Models against flat timing
--------------------------

``make views-compare`` reads each corner's pair as above, on a wrapper with
the block's ports and the functional SDC, times every arc and compares it
with the flat figures of the model writer's session. It fails on any figure
that lies on the optimistic side by more than 1 ps, on an arc that one side
has and the other lacks, and on a figure that it cannot read. That includes a
garbled table entry, which OpenSTA reads as 0 with only a warning. The
reports in ``build/views/compare/`` give a table by arc and interface and end
in a verdict line. ``make views-compare-negative`` checks that a slow model
with one setup value 2 ps short fails.

On release 1.1's database (commit 6b54fec) every corner passed, with 3,238
figures a corner and none optimistic. The least pessimism is 0.0 ps in every
arc class at every corner. The table gives the largest pessimism, model
against flat timing, of one bit and transition.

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

On release 1.0's database the output tables lay within 0.8 ps of flat
timing up to 23 fF at every corner, and the larger figures came from the
midpoint correction on the segments above 46 fF. We have not split the
figures by load on release 1.1's database.

The same comparison fails release 1.0's models, each read for both ``-min``
and ``-max`` as a top reads a single model. The table gives the largest
optimism of one bit and transition, on release 1.0's database.

======================================== ============ ============ ============
arc                                      slow, ps     typical, ps  fast, ps
======================================== ============ ============ ============
input setup                              -32.2        -23.7        -19.2
input hold                               -26.6        -19.6        -16.0
late clock-to-output at 10 fF            -17.7        -14.4        -12.7
late clock-to-output, any load           -244.9       -267.2       -281.7
early clock-to-output (``coef_ready``)   -153.9       -120.6       -102.5
latest clock arrival                     -16.6        -13.6        -12.1
earliest clock arrival                   -12.2        -9.5         -8.1
======================================== ============ ============ ============

These are larger than the figures that we gave for the same models before,
because the comparison now takes each transition apart and puts no derate on
the model's arcs. The late clock-to-output of those models fell short at
large loads, since ``write_timing_model`` takes the slope of its tables from
the output buffer's own table.

What the models leave out
-------------------------

Every figure is taken with ideal edges at the block's pins, because the
SDC's ``set_driving_cell`` is left out, and the checks are single values
that do not follow the slew at the pin. A slower edge moves the figures. We
measured how far in one session at the slow corner on release 1.0's
database, outside ``make``, with the SDC's ``BUFx4_ASAP7_75t_R`` on the pins.

============================================ ============================ ==================
pins driven by ``BUFx4_ASAP7_75t_R``         figure                       change, ps
============================================ ============================ ==================
data inputs                                  input setup                  +5.5 to +31.7
data inputs                                  input hold                   -28.6 to -4.3
data inputs and ``clk`` (20.3 ps edge)       latest clock arrival         +10.8
data inputs and ``clk``                      late clock-to-output         +10.9
data inputs and ``clk``                      input hold                   up to +6.5
data inputs and ``ring_clk`` (53.9 ps edge)  latest clock arrival         +28.2
data inputs and ``ring_clk``                 late clock-to-output         +28.3
data inputs and ``ring_clk``                 input hold                   up to +15.0
============================================ ============================ ==================

The largest setup change is on ``smp_valid``. So the models bound the block only for edges as fast as the ones that they
were measured with. The top should keep these changes as margin where its
edges at the block's pins are slower, in particular on ``ring_clk`` and the
sample inputs, or time those paths with the netlist, the SPEF and the SDC.
Setup arcs indexed by the data slew, and hold and clock-to-output indexed by
the clock slew, would close this, and ``write_timing_model`` does not write
them.

The checks and clock-to-output take the block's clock path whole, so the top
gets no credit for clock path that it shares with the block, which is
pessimistic. The asynchronous path from ``rst_n`` through the synchronizer's
set pin to ``coef_ready`` is in neither the models nor flat timing, since
OpenSTA finds no path from ``rst_n`` to ``coef_ready``. Outside 2.88 to
184.32 fF OpenSTA extrapolates the output tables, which the comparison does
not check. The models are written in ``func`` only (Modes and scan).

Constraints for the top
=======================

``karoo_fde_MODE_CORNER.sdc`` (``func`` and ``shift``, ``slow``, ``typical``
and ``fast``) hold the block's two modes as plain SDC for the top, in ps and
fF, one file for each corner. ``scripts/write_top_sdc.tcl`` writes them from
``flow/constraints/func.sdc`` and ``shift.sdc`` on the routed database. It
reads each mode in one sta session per corner, the way sign-off does (clock
tree built, ``scan_en`` held at 0 in the functional mode and at 1 in scan
shift), records every SDC command with the values it was given and writes
the commands out with numbers and object queries only. Nothing is sourced
and no variable or environment setting is left. Each file holds the clocks
and their uncertainties, propagated clocks, the case analysis on
``scan_en``, driving cells and loads, the derates, every port delay and
every exception, with the reasons from the flow's SDC kept as comments. Its
first line names the mode, the corner, the generator and the database it was
resolved on.

The port budgets count from the mean clock arrival at the registers. In the
flow's SDC the sign-off helper finds the register nearest that mean in each
session, so each corner gets a different one, and a plain file can name only
one. Each file names its own corner's register, so the top reads the file
of the corner that it times. A single file a mode, with the register that
stays closest to each corner's own pick at all three corners, missed the
block's port slacks by up to 1.107 ps on release 1.1's database (0.83 ps on
release 1.0's), which is why there is a file a corner.

``make -j2 views-sdc-check`` reads each file in sta on the final netlist and
its SPEF, one mode and corner per session, with the kit's Liberty of that
corner and the macros' views. It compares the worst setup and hold slack
and every port's slack with those of the block's own SDC read in the same
session setup. It fails on a warning or error while reading, a query that
matches nothing, a line that is not plain SDC, a change in what
``check_setup`` reports, or a slack that differs by more than 1.0 ps.
``make views-sdc-check-negative`` moves the sample input budget by 5 ps and
must see the check fail. On release 1.1's database, in a clone of commit
d23e1e7 reading full pass 6's results, it gives these figures (ps, top less
block):

====== ======= ======== ======== ======= ======== ======== ======= =============
mode   corner  setup,   setup,   diff.   hold,    hold,    diff.   largest port
               block    top              block    top              difference
====== ======= ======== ======== ======= ======== ======== ======= =============
func   slow       7.450    7.450   0.000   28.168   28.168   0.000         0.000
func   typical  188.866  188.866   0.000   13.281   13.281   0.000         0.000
func   fast     272.429  272.429   0.000    2.663    2.663   0.000         0.000
shift  slow     948.668  948.668   0.000   33.284   33.284   0.000         0.000
shift  typical 1001.451 1001.451   0.000   17.040   17.040   0.000         0.000
shift  fast    1030.820 1030.820   0.000    8.020    8.020   0.000         0.000
====== ======= ======== ======== ======= ======== ======== ======= =============

No file gave a warning or an unmatched query.

Modes and scan
==============

The block has two modes, each with its own SDC. In ``func``, ``clk`` runs at
1.111 ns and ``ring_clk`` at 10 ns, and ``scan_en`` is held low. In ``shift``
both clocks run at 100 MHz, ``scan_en`` is high, every scan flop takes its
scan input, and the clock gates pass every edge through their test enable.
Both SDCs hold ``scan_en`` constant and neither times it, and the models have
no arc on it, so the top drives it as a static mode pin. The functional SDC
leaves it free only when ``KAROO_SCAN_EN_FREE`` is set, which the flow does so
that the shift paths get hold repair.

Every flop but the four reset synchronizer cells is a scan flop. Chains 0 to
7 run on ``clk`` through eight bands of equal count from west to east and
snake north and south, so that both ends of each chain sit near the scan pins
on the south edge. Chain 8 holds the ``ring_clk`` flops (the block plan,
Scan). The lengths below are those of the release's scan report.

======== ============ ================= ================== ======= ===========
chain    clock        in                out                length  inverts
======== ============ ================= ================== ======= ===========
0        ``clk``      ``scan_in[0]``    ``scan_out[0]``    1,855   yes
1 to 7   ``clk``      ``scan_in[7:1]``  ``scan_out[7:1]``  1,856   no
8        ``ring_clk`` ``scan_in[8]``    ``scan_out[8]``    140     no
======== ============ ================= ================== ======= ===========

The scan flops have only an inverted output, so a chain of odd length hands
out the complement of what was shifted in. The tester's patterns for chain 0
must allow for that. The models are written in ``func`` only, so the top
times the scan ports in ``shift`` with the netlist, the SPEF and the shift
SDC.

Resets
======

Both resets are active low and assert asynchronously. Each enters a
two-flop synchronizer in its own domain and is released on the second clock
edge after the pin rises (the interface specification, Resets).

================ ============ ==================================================
reset            domain       minimum time low
================ ============ ==================================================
``rst_n``        ``clk``      64 ``clk`` cycles and 4 ``ring_clk`` cycles
``ring_rst_n``   ``ring_clk`` 4 ``ring_clk`` cycles
================ ============ ==================================================

The two may overlap in any way, so the top needs no order between them.
``coef_ready`` falls in the first cycle in which ``rst_n`` is low. A
coefficient beat can be taken in the first ``clk`` cycle after the core
synchronizer releases, two ``clk`` edges after ``rst_n`` rises. After a core
reset the block drops strobes until it has taken a configuration and a whole
coefficient load has landed. The core may need the ring to answer its request
before it can take a configuration, so ``ring_clk`` must run, and
``ring_rst_n`` be high, after a core reset, or no packet starts. A top that
stops the configuration clock once set-up is done can get a block that drops
every packet after its next core reset. The configuration transfer starts by itself at
the end of either reset. After a ring reset, ``pending`` stays high until that
transfer has completed, and a ``ring_update`` in that window is lost. Datapath
registers and macros are not reset, so a block in flight at a core reset is
lost. What a reset of one domain alone does is given in the same section.

The SDC bounds each reset from its pin to one period of its own clock and
checks no hold on it, since both are asynchronous at the pin.

Coefficient load
================

The channel estimator loads a set of 260 beats over the 48-bit valid/ready
port. Beats 0 to 255 carry the feedforward coefficients of bins j and j+256,
beats 256 to 259 the eight feedback taps, and ``coef_first`` marks beat 0.
``coef_ready`` is high only while the core is out of reset and no block of a
packet is inside it, so a load always lands between packets, and the front
end leaves at least 2,048 cycles between packets to make room for one. The
beat layout, when the set is valid, and the cases where a load meets a packet
or a reset are in the interface specification, Coefficient port, and the gap
between packets in Samples, Gaps.

Register ring
=============

The register ring is a 64-bit shift register on ``ring_clk``, driven through
``ring_in``, ``ring_shift``, ``ring_update`` and ``ring_capture`` and read on
``ring_out``. It holds the scaling schedules, the slicer scales and the guard
chips, and a capture also loads six status bits. The core takes a new
configuration through a qualified crossing only while no packet is in
flight, and the ``pending`` bit shows the wait. The register map, the reset
values and the transfer are in the interface specification, Register ring and
Configuration transfer.

Power
=====

On the bench's sustained workload, sign-off's power check gave 55.7 mW for
release 1.1 at the slow corner, where the specification sets its targets,
of which 37.4 mW are the ten macros. Release 1.0 gave 58.0 mW at the
typical corner. The
kit has only typical views of the ``fakeram`` and ``fakeregfile`` macros, so
the macro share and every total that includes it are estimates. The top
carries two instances and budgets for both.

Keep-out and layers
===================

The abstract obstructs M1 to M8 over the whole die and leaves M9 free apart
from the supply pins. The block's 1.08 um margin between die and core and the
1 um halos around its macros lie inside the die, so the top needs no keep-out
beyond the die edge. It needs only routing room outside each edge to reach
the pins, on M4 at the west and east edges and on M5 at the north and south
edges. Inside the block the signals use M1 to M7, with routing on M2 to M7
and the clock nets on M5 to M7. M8 and M9 carry only the supply.

Views
=====

``make views`` builds every view from the release's routed database (the
flow's final results after the ECO) into ``build/views`` and copies the
abstract and the six timing models into ``views/``. Sign-off compares
those with the ones that it builds. The other views are build products
and are never committed. The abstract and the models in ``views/`` are
release 1.1's.

==================== ================================ =========================================================== ===========
view                 file                             how it is made                                              kept
==================== ================================ =========================================================== ===========
layout               ``karoo_fde.gds``                copy of the flow's final GDS                                built
abstract             ``karoo_fde.lef``                ``scripts/write_abstract.tcl`` on the final database        ``views/``
timing, slow         ``karoo_fde_slow.lib``,          ``scripts/write_liberty.tcl`` at 0.63 V and 100 C           ``views/``
                     ``karoo_fde_slow_early.lib``
timing, typical      ``karoo_fde_typical.lib``,       ``scripts/write_liberty.tcl`` at 0.70 V and 25 C            ``views/``
                     ``karoo_fde_typical_early.lib``
timing, fast         ``karoo_fde_fast.lib``,          ``scripts/write_liberty.tcl`` at 0.77 V and 0 C             ``views/``
                     ``karoo_fde_fast_early.lib``
flat port arcs       ``arcs/flat_slow.tsv``,          ``scripts/write_liberty.tcl``, read by                      built
                     ``arcs/flat_typical.tsv``,       ``make views-compare``
                     ``arcs/flat_fast.tsv``
netlist              ``karoo_fde.v``                  copy of the final netlist                                   built
parasitics           ``karoo_fde.spef``               copy of the final extraction                                built
constraints          ``karoo_fde_func_slow.sdc``,     ``scripts/write_top_sdc.tcl``, plain SDC by mode and        built
                     and one a mode and corner        corner
approved-list report ``karoo_fde_cells.rpt``          ``scripts/cell_report.tcl`` on the final netlist            built
==================== ================================ =========================================================== ===========

The abstract script writes bloated obstructions on every occupied layer,
drops the implant layers and M9, and checks that every signal pin is on the
die edge, that M9 holds nothing but the supply pins and that the pins match
the block's ports.

Timing models describes the Liberty script and the comparison.

The flow extracts once with the kit's single set of RC rules, so the one
SPEF serves every corner. Constraints for the top describes the SDCs.
