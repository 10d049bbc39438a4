# Karoo-FDE

Karoo-FDE is the hybrid frequency-domain and decision-feedback equalizer of
one spatial stream of a 60 GHz single-carrier receiver. It takes two 6-bit
complex samples per cycle, transforms each 512-sample block with a pipelined
two-path FFT, multiplies every bin by its MMSE feedforward coefficient,
transforms back, and hands the blocks alternately to two decision-feedback
engines that cancel eight postcursor taps and stream one soft symbol per
cycle each. It is one flat hardened block, `karoo_fde`, on ASAP7 at 900 MHz
with the approved cell list and ten SRAM macros.

![Routed karoo_fde, full pass 4](runs/full-4-route.png)

The routed block of full pass 4: the transforms' register files and the
coefficient RAM on the north edge, the block buffers on the south edge, the
engines east of them. The picture is from `make layout-image`.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
figures in the table are sign-off's and our own checks' on full pass 4 as
routed, before its ECO (`runs/full-4.rst`), unless the source column names
another run. Full pass 4 was built by `make signoff` from a clean checkout:
placement at commit 07ed3bb and the tree, routing and finish with the flow
of commit e8f77b5 (the RTL frozen at commit ce5cf29). Its sign-off ended
SIGNOFF FAIL with 22 checks passed. Setup, hold, data slew and one clock
pin's slew stay open under rows of `signoff/pending`. The `rebuilt` check
failed in that run only because the views were written after it, and
passes against the views now committed.

The pass closed the classes that full pass 1 left open in the grid and the
tree. Static drop is 0.98% against 3%, the deck shows no marker beyond a
stock block's, and `clk` measures 328.9 ps of insertion delay and 72.8 ps
of skew at the slow corner, against 350 and 80 ps, with every clock pin but
one under 60 ps. The remaining misses are small, and the scripted ECO is
written to repair them, but it stopped twice in its detailed routing on
one register's scan enable pin (DRT-1231), whose cause is not yet found.

What is closed: function, bench, coverage and mutants, equivalence,
gate-level simulation, LVS, routing, power, static IR drop, DRC, the
constraint checks in both modes, the approved cells and SLVT share, the
floorplan targets, insertion delay and skew at every corner and mode, scan
shift through all nine chains, the four-state reset, and review finding
D-1. What is open: the rows of `signoff/pending`, the ECO's routing stop,
and release 1.0.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | setup -6.7 ps on 7 endpoints (SS, func), hold -18.5 ps on 39 endpoints (FF) and -3.7 ps on 2 (TT); shift mode setup +950 ps. Missed | `signoff run`, full pass 4 |
| throughput | one block per 256 cycles | 256.00 cycles a block | `signoff run` (goals), full pass 4 |
| bench | self-checking, every run passes | every run passes, bit-exact with the model, and on both netlists (gatesim) | `signoff run`, full pass 4 |
| coverage | 90% of lines and branches | 99.8% and 99.9% | `signoff run`, full pass 4 |
| mutants | 26 of 30 and 14 of 20 caught | every mutant of both draws caught | `signoff run`, full pass 4 |
| equivalence | routed netlist equal to synthesis and RTL | proved | `signoff run` (equiv, rtl), full pass 4 |
| four-state reset | no control output unknown after reset | passes | `make reset-x` |
| ring configuration take (D-1) | neither mixed value taken | 19 of 19 checks pass; a one-sample ring fails 18 | `make ring-bench` |
| approved cells | no instance off the list | passes, 125,799 instances of 227 cells | `make cells-check-final`, full pass 4 |
| SLVT share | at most 35% of cells | 0.8%, no SLVT flop | `make check-floorplan-final`, full pass 4 |
| outline | 36,330 to 36,600 um2 die, about 1.6:1 | 241.056 by 151.47 um die (36,513 um2), 238.896 by 149.31 um core | `signoff run` (size), full pass 4 |
| utilization | 53% at RTL freeze | 52.9% at the floorplan, 54.7% routed | floorplan log; `make check-floorplan-final`, full pass 4 |
| insertion delay and skew | at most 350 ps and 80 ps | `clk` 328.9 ps and 72.8 ps at SS, 247.1 and 70.0 ps at FF, the same in shift; `ring_clk` 111.7 and 8.2 ps | `make clock-tree`, full pass 4 |
| port registers | within 55.6 ps of the mean arrival (sign-off) | within 34.8 ps | `signoff run` (clocks), full pass 4 |
| clock-pin slew | 60 ps at TT (sign-off) | 63.4 ps at 1 of 14,991 pins. Missed | `signoff run` (clocks), full pass 4 |
| data slew | Liberty's 320 ps | 325.3 ps at 24 pins at FF, met at SS. Missed | `signoff run` (electrical), full pass 4 |
| port budgets | `smp_` 450, `sym` 500, `coef_` 560 ps, ring 4 ns | in the SDC from the mean arrival | `signoff run` (sdc, constrained), full pass 4 |
| routing layers | signals M2 to M7, M8 and M9 for power | nothing above M7, no opens, shorts or router markers | `signoff run` (routing), full pass 4 |
| scan | 8 chains on `clk`, 1 on `ring_clk` | 9 chains shift through the routed netlist | `make scan-shift-final`, full pass 4 |
| power | none given | 57.9 mW at TT on the workload, 37.4 mW of it the macros (an estimate on typical-only macro models) | `signoff run` (power), full pass 4 |
| static IR drop | at most 3% a rail | 0.98% (6.9 mV) | `signoff run` (ir), full pass 4 |
| DRC | clean | no marker beyond the 18 rules that stock blocks break too | `signoff run` (drc), full pass 4 |
| LVS | clean | clean | `signoff run` (lvs), full pass 4 |

The RTL is frozen at commit ce5cf29, and the outline is fixed at a core of
238.896 by 149.31 um, 53% of the scan-inserted netlist (`doc/plan.rst`, RTL
freeze).

## Release

No release has been made. The hand-off views in `views/` (LEF abstract and
timing models at the slow, typical and fast corners) were written by `make
views-build` from full pass 4's routed database before its ECO, and pass
sign-off's `[[rebuilt]]` check against it. The integration notes in
`doc/integration.rst` still give full pass 1's figures where they name
them.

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
| `make signoff` | the whole level from the sources to GDS with the ECO, the views, `signoff run` on every check (recorded in `runs/signoff.csv`), and the own checks of the final layout (`cells-check-final`, `check-floorplan-final`, `clock-tree`, `scan-shift-final`, `reset-x`); not part of CI, about four hours |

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
- The ECO's detailed routing stops with DRT-1231 (no access point) on one
  register's scan enable pin, with or without the legalizer moving cells
  (`runs/full-4.rst`). Until that is found, the routed database before the
  ECO is the best one, and its setup, hold and slew misses stay open.
- The ECO times a split leaf's nets without wire until the final
  extraction, a few picoseconds optimistic for their registers.
- The leaf split is written twice, in the tree hook and in the ECO; it
  becomes one shared procedure with the next run of the tree stage.
- The timing models carry no OCV derate (`write_timing_model` drops it),
  and their output hold uses the late clock-to-output, 35 ps optimistic on
  the symbol lanes and 124 ps on `coef_ready` at the slow corner
  (`doc/integration.rst`).
- The ECO's skew step only slows early leaves. A smaller leaf unloads its
  parent and brings its neighbours earlier, so on full pass 4 its first
  round raised the skew and was undone; shifting whole gate domains at
  their root buffers is the better handle, and is not written yet.
- Gate cloning was tried and left off (`runs/cts-trials.rst`).
