# Karoo-FDE

Karoo-FDE is the hybrid frequency-domain and decision-feedback equalizer of
one spatial stream of a 60 GHz single-carrier receiver. It takes two 6-bit
complex samples per cycle, transforms each 512-sample block with a pipelined
two-path FFT, multiplies every bin by its MMSE feedforward coefficient,
transforms back, and hands the blocks alternately to two decision-feedback
engines that cancel eight postcursor taps and stream one soft symbol per
cycle each. It is one flat hardened block, `karoo_fde`, on ASAP7 at 900 MHz
with the approved cell list and ten SRAM macros.

![Routed karoo_fde, release 1.0](runs/full-4-eco-route.png)

The routed block of release 1.0: the transforms' register files and the
coefficient RAM on the north edge, the block buffers on the south edge, the
engines east of them. The picture is from `make layout-image` on the final
database, reduced to 640 pixels across.

## Status

The block is **signed off**, and release 1.0 is made. Full pass 4 with its
fourth ECO ended SIGNOFF PASS in `signoff run signoff/karoo_fde.toml -j 8
--record` at commit 1adf2f0 and again in the release run at commit
3ca2f6c, and every one of our own checks of the final layout passes (run
records "Full pass 4" and "Release 1.0"). `signoff/pending` holds no row.
The figures below are the release run's and our own checks' on the same
database. It was built by the steps of `make signoff` in a clean checkout
that started from an empty `build/`: placement at commit 07ed3bb, the tree,
routing and finish with the flow of commit e8f77b5, and the ECO at commit
061c813 (the RTL frozen at commit ce5cf29). Each later step ran again only
where its inputs changed. No single uninterrupted run of `make signoff`
from an empty `build/` has been made at the final commit.

The ECO closed the last setup, hold and slew misses of the routed database.
Its detailed routing now routes the whole block again from the guides,
because routing only the touched nets stopped twice on DRT-1231 at a pin
that the ECO had not touched.

What is closed: function, bench, coverage and mutants, equivalence,
gate-level simulation, LVS, routing, setup and hold at every corner in both
modes, data and clock-pin slew, power, static IR drop, DRC, the constraint
checks in both modes, the approved cells and SLVT share, the floorplan
targets, insertion delay and skew at every corner and mode, scan shift
through all nine chains, the four-state reset, and review finding D-1.
Nothing is open in sign-off. The weaknesses below stay.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | setup +1.5 ps (SS), +188 ps (TT), +272 ps (FF); hold +3.8 ps (FF), +13.0 ps (TT), +27.9 ps (SS); shift mode setup +952 ps, hold the same as func | `signoff run` (slack) |
| throughput | one block per 256 cycles | 256.00 cycles a block | `signoff run` (goals) |
| bench | self-checking, every run passes | every run passes, bit-exact with the model, and on both netlists (gatesim) | `signoff run` (bench, gatesim) |
| coverage | 90% of lines and branches | 99.8% and 99.9% | `signoff run` (coverage) |
| mutants | 26 of 30 and 14 of 20 caught | every mutant of both draws caught | `signoff run` (mutants) |
| equivalence | routed netlist equal to synthesis and RTL | proved | `signoff run` (equiv, rtl) |
| four-state reset | no control output unknown after reset | passes, 1,099 cycles | `make reset-x` |
| ring configuration take (D-1) | neither mixed value taken | 19 of 19 checks pass; a one-sample ring fails 18 | `make ring-bench` |
| approved cells | no instance off the list | passes, 126,313 standard cells of 231 masters | `make cells-check-final` |
| SLVT share | at most 35% of cells | 0.9%, no SLVT flop | `make check-floorplan-final` |
| outline | 36,330 to 36,600 um2 die, about 1.6:1 | 241.056 by 151.47 um die (36,513 um2), 238.896 by 149.31 um core | `signoff run` (size) |
| utilization | 53% at RTL freeze | 52.9% at the floorplan, 54.8% routed | floorplan log; `make check-floorplan-final` |
| insertion delay and skew | at most 350 ps and 80 ps | `clk` 327.8 ps and 72.1 ps at SS, 244.3 and 67.6 ps at FF, the same in shift; `ring_clk` 111.0 and 6.7 ps | `make clock-tree` |
| port registers | within 55.6 ps of the mean arrival (sign-off) | within 33.6 ps | `signoff run` (clocks) |
| clock-pin slew | 60 ps at TT (sign-off) | 44.4 ps at the worst of 14,991 pins | `signoff run` (clocks) |
| data slew | Liberty's 320 ps | 280.6 ps at SS, 255.3 ps at FF | `signoff run` (electrical) |
| port budgets | `smp_` 450, `sym` 500, `coef_` 560 ps, ring 4 ns | in the SDC from the mean arrival | `signoff run` (sdc, constrained) |
| routing layers | signals M2 to M7, M8 and M9 for power | nothing above M7, no opens, shorts or router markers | `signoff run` (routing) |
| scan | 8 chains on `clk`, 1 on `ring_clk` | 9 chains shift through the routed netlist | `make scan-shift-final` |
| power | none given | 58.0 mW at TT on the workload, 37.4 mW of it the macros (an estimate on typical-only macro models) | `signoff run` (power) |
| static IR drop | at most 3% a rail | 0.98% (6.9 mV) | `signoff run` (ir) |
| DRC | clean | no marker beyond the 18 rules that stock blocks break too | `signoff run` (drc) |
| LVS | clean | clean | `signoff run` (lvs) |

The RTL is frozen at commit ce5cf29, and the outline is fixed at a core of
238.896 by 149.31 um, 53% of the scan-inserted netlist (block plan, RTL
freeze).

## Release

Release 1.0 is commit 3ca2f6c; the commits after it change only the
records and documents. Its release run,
`signoff run signoff/karoo_fde.toml -j 8 --release`, ended SIGNOFF PASS
with nothing open (run record "Release 1.0"), and the table above gives
its figures, which equal those of the recorded run before it. Its views
are the LEF abstract and the timing models at the slow, typical and fast
corners in `views/`, written by `make views-build` from the final
database. The GDS, the final netlist, the SPEF, the SDC of each mode and
the approved-list report are rebuilt by `make views`. The integration
notes give the outline, pins, supply, clocks, port budgets, modes, resets,
power and the models against flat timing of this release.

The release run's notes say what sign-off left out. Its DRC deck ran on 80
of the die's 400 windows, its LVS traces metal and vias to the cells' pins
with no device extraction (the kit has no LVS deck), equivalence is proved
with `scan_en` at 0, and every figure through the macros rests on their
typical-only views.

## Repository

| folder | contents |
|---|---|
| `doc/` | the block plan (specification), the interface specification, the plan review table, the integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, and the project's macro models in `rtl/macros/` |
| `model/` | the bit-exact reference model and the generator of the bench cases |
| `tb/`, `tests/` | the self-checking top-level bench, the ring bench, the bench cases, the four-state reset test, the scan shift test |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks and the constraints by mode |
| `scripts/` | the approved cell list, its netlist check, the floorplan check, the layout picture |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the hand-off abstract and timing models, written by `make views` |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy, and the `signoff` command, which is the
project's sign-off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model, cases, sign-off's lock, design, bench, coverage and mutants checks (beside the flow), four-state reset, ring bench, cell list, flow through placement, early sign-off, floorplan check, the clock check's refusal of an untreed database |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make ring-bench` | the ring alone, with the shadow changed between the core's two samples |
| `make cases` | rebuilds `tests/cases` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to each stage, in `build/flow`; `finish` writes the GDS |
| `make ir-place` | the flow's static IR-drop analysis on the placed database, with the macros' design currents |
| `make check-floorplan`, `cells-check-place`, `scan-shift` | the project's own checks of the placed design |
| `make eco` | the scripted ECO on the routed database, as the flow variant `eco` |
| `make views` | the LEF abstract, the timing models a corner a session, the approved-list report and the hand-off copies, from the final database; the abstract and models go to `views/` |
| `make signoff` | the whole level from the sources to GDS with the ECO, the views, `signoff run` on every check (recorded in `runs/signoff.csv`), and the own checks of the final layout (`cells-check-final`, `check-floorplan-final`, `clock-tree`, `scan-shift-final`, `reset-x`); not part of CI, about five and a half hours on 8 cores |

CI places without the timing- and routability-driven passes of global
placement, which take 24 of its 25 minutes at this size; nothing that CI
checks depends on them. CI's own run of commit 07ed3bb passed in 1,242 s
(20.7 minutes), against an aim of 20. A run of `.ci/run` on this machine at
commit 16c4c73, with the flow on seven cores that the function checks
shared, took 28 minutes.

## Known weaknesses

- The block is about two and a half times the customer's 50,000-cell
  estimate. The seven twiddle multipliers of each transform and the
  engines' per-block tables are most of it; the plan's size section gives
  the breakdown.
- Yosys's `read_slang` sign-extends a size cast of a bit-select of a signed
  typedef, where Verilator zero-extends. The engine's constants avoid the
  pattern, and the mutant check, which simulates Yosys's reading of the RTL,
  caught the one case.
- The ring bench runs the ring alone, on its RTL, with `ring_clk` locked to
  `clk`, and models one half-changed shadow word a round. The two-sample
  take is safe only while the shadow settles within one `clk` period.
- OpenSTA drops the kit ICG's only rising arc when `SE` is held at 1, so in
  the shift mode our clock check leaves the gates' test pins unknown to
  measure the arrivals. The flow leaves `scan_en` free for the same reason.
- Routing only the ECO's touched nets stopped with DRT-1231 (no access
  point) on a register's scan enable pin that the ECO had not touched, and
  the router's reason is not found (run record "Full pass 4"). The ECO
  therefore routes the whole block again, about 95 minutes at this size, and its
  routing is a new one rather than a patch of the first.
- Setup at the slow corner is met by 1.5 ps on the engine's decision loop.
  The ECO repaired to 10 ps on the first routing's parasitics, and 1.5 ps
  are left after the new routing.
- The ECO times a split leaf's nets without wire until the final
  extraction, a few picoseconds optimistic for their registers.
- The leaf split is written twice, in the tree hook and in the ECO; it
  becomes one shared procedure with the next run of the tree stage.
- The timing models carry no OCV derate (`write_timing_model` drops it),
  and their output hold uses the late clock-to-output, 35 ps optimistic on
  the symbol lanes and 124 ps on `coef_ready` at the slow corner
  (integration notes, Models against flat timing).
- The ECO's skew step only slows early leaves. A smaller leaf unloads its
  parent and brings its neighbours earlier, so on full pass 4 its first
  round raised the skew and was undone; shifting whole gate domains at
  their root buffers is the better handle, and is not written yet.
- Gate cloning was tried and left off (run record "Clock tree trials on full pass 1's placement").
