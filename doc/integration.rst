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

The abstract in ``views/`` is release 1.0's, from the signed-off database
of full pass 4 after its ECO, in the outline above.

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

The specification allows a static IR drop of 3% a rail, 21 mV at 0.7 V (the
block plan, Power grid). The drops at the two levels add, so the limit is
shared between the top and the block. The block's own drop, measured from its
M9 pins, is its share. Sign-off measured 0.98% (6.9 mV) on the release's
routed database, so the top has about 2% left. The top must keep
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
ungated leaves near the mean arrival, within 25 ps in the block plan and
within 55.6 ps by sign-off's check, and this spread is the skew that the
front end and the demapper see across the block's ports.

The committed models, written from the release's routed database, carry
these clock tree paths (rising edge), which are the earliest and the latest
arrival at the block's registers.

========= ============== ============== ================== ==================
corner    ``clk``        ``clk``        ``ring_clk``       ``ring_clk``
          earliest, ps   latest, ps     earliest, ps       latest, ps
========= ============== ============== ================== ==================
slow      223.0          301.9          67.1               78.9
typical   179.6          252.4          56.3               66.9
fast      157.3          228.0          50.9               61.2
========= ============== ============== ================== ==================

On the same database our clock check measured 327.8 ps of insertion delay
and 72.1 ps of skew at the slow corner, and 244.3 and 67.6 ps at the fast
corner, with the SDC's derates, which the models leave out (run record
"Full pass 4", Sign-off of the ECO's database). Sign-off put every
register on a port path within 33.6 ps of the mean arrival, which is
265.4 ps at the slow corner, 214.1 ps at the typical and 188.2 ps at the
fast one.

Balancing at the top
--------------------

The models carry the block's clock latency on ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``. The top builds its tree
so that the block's ``clk`` pin is reached earlier than the top's own
registers on these interfaces by the block's mean arrival, which lies between
the two, because the port budgets assume that the front end and the demapper
are clocked at that mean. OpenROAD's tree builder reads these attributes from the model
unless it is given ``-no_insertion_delay``. After the tree, the top should
check that its registers on the ``smp_``, ``coef_`` and ``sym`` paths line
up with the block's mean arrival and not with one end of the range.

Models against flat timing
--------------------------

We compared the committed models with flat timing of the same routed netlist
and parasitics under the same SDC, one corner at a time (``make
views-compare``). The table gives the largest difference of one bit, model
less flat, with the SDC's derates applied on the flat side.

=============================================== ================ ================ ================
arc                                             slow, ps         typical, ps      fast, ps
=============================================== ================ ================ ================
input setup check (``coef_``)                   -32.2            -23.7            -19.2
input hold check (``smp_``)                     -24.0            -18.2            -15.2
latest clock arrival                            -15.1            -12.6            -11.4
earliest clock arrival                          +11.2            +9.0             +7.9
late output (``sym1_``)                         +17.2            +11.3            +7.9
early output, ``sym0_``                         +34.7            +25.7            +20.3
early output, ``sym1_``                         +30.4            +22.3            +17.2
early output, ``coef_ready``                    +123.9           +94.4            +81.7
early output, ``ring_out``                      +22.4            +15.8            +12.7
early output, ``scan_out`` on ``clk``           +34.9            +24.8            +19.5
early output, ``scan_out[8]``                   +20.1            +14.7            +11.8
=============================================== ================ ================ ================

The figures are those of the committed models, from the release's routed
database (``make views-compare`` on that database).

The models carry no OCV derates, because ``write_timing_model`` leaves them
out. Without derates the setup, hold and latency figures agree exactly, so
those differences are the block's 5% and 10% derates. The model therefore
asks up to 32.2 ps too little setup and 24.0 ps too little hold at the
inputs. The late outputs are pessimistic and safe.

Output hold in the model is optimistic. The model holds only the late
clock-to-output and gives it for early paths too, so its earliest output
change comes later than the real one, by 34.7 and 30.4 ps on the two lanes and
123.9 ps on ``coef_ready`` at the slow corner. The difference stays without
derates (130.4 ps on ``coef_ready`` at the slow corner). ``coef_ready`` is the
one output that does not come straight from a register, since it is gated by
the core reset synchronizer. The top should check hold on every path from the
block's outputs with flat timing, that is the release netlist and SPEF with
the block's SDC, or keep the table's early-output difference for the port and
corner as extra hold margin. Input setup and hold at the block's pins need the
same treatment, with the first two rows as the margin.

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
coefficient load has landed. The configuration transfer starts by itself at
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

On the bench's sustained workload at the typical corner, sign-off's power
check gave 58.0 mW for the release, of which 37.4 mW are the ten macros. The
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
abstract and the three timing models into ``views/``. Sign-off compares
those four with the ones that it builds. The other views are build products
and are never committed. The views now in ``views/`` are release 1.0's.

==================== ================================ =========================================================== ===========
view                 file                             how it is made                                              kept
==================== ================================ =========================================================== ===========
layout               ``karoo_fde.gds``                copy of the flow's final GDS                                built
abstract             ``karoo_fde.lef``                ``scripts/write_abstract.tcl`` on the final database        ``views/``
timing, slow         ``karoo_fde_slow.lib``           ``scripts/write_liberty.tcl`` at 0.63 V and 100 C           ``views/``
timing, typical      ``karoo_fde_typical.lib``        ``scripts/write_liberty.tcl`` at 0.70 V and 25 C            ``views/``
timing, fast         ``karoo_fde_fast.lib``           ``scripts/write_liberty.tcl`` at 0.77 V and 0 C             ``views/``
netlist              ``karoo_fde.v``                  copy of the final netlist                                   built
parasitics           ``karoo_fde.spef``               copy of the final extraction                                built
constraints          ``karoo_fde_func.sdc``,          copies of the constraints by mode                           built
                     ``karoo_fde_shift.sdc``
approved-list report ``karoo_fde_cells.rpt``          ``scripts/cell_report.tcl`` on the final netlist            built
==================== ================================ =========================================================== ===========

The abstract script writes bloated obstructions on every occupied layer,
drops the implant layers and M9, and checks that every signal pin is on the
die edge, that M9 holds nothing but the supply pins and that the pins match
the block's ports.

The Liberty script runs ``write_timing_model`` on the final database with its
SPEF, one corner per session. With several corners loaded, the fast model
would get the slow corner's clock-to-output and hide hold at the top. It reads
the functional SDC as sign-off does, with ``scan_en`` held at 0, and without
``set_driving_cell``, since the clock port's driver would otherwise count
into every arc.

The flow extracts once with the kit's single set of RC rules, so the one
SPEF serves every corner. The SDCs source the sign-off tool's
``/opt/signoff/sdc.tcl`` for the reference pin at the mean arrival. A session
that reads them needs that file and must set ``::clock_tree_built`` to 1, or
the clocks stay ideal and the port budgets count from the clock edge at the
pin.
