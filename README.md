# Karoo-FDE

Karoo-FDE is the hybrid frequency-domain and decision-feedback equalizer of
one spatial stream of a 60 GHz single-carrier receiver. It takes two 6-bit
complex samples per cycle, transforms each 512-sample block with a pipelined
two-path FFT, multiplies every bin by its MMSE feedforward coefficient,
transforms back, and hands the blocks alternately to two decision-feedback
engines that cancel eight postcursor taps and stream one soft symbol per
cycle each. It is one flat hardened block, `karoo_fde`, on ASAP7 at 900 MHz
with the approved cell list and ten SRAM macros.

![Routed karoo_fde, full pass 1](runs/full-1-route.png)

The routed block of full pass 1: the transforms' register files and the
coefficient RAM on the north edge, the block buffers on the south edge, the
engines east of them. The picture is from `make layout-image`.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
figures in the table are sign-off's and our own checks' on full pass 1 after
its scripted ECO (flow of commit ff23f31 on the RTL frozen at commit
ce5cf29, `runs/full-1-eco.rst`), the best routed database so far, unless
the source column names another run. That run ended SIGNOFF OPEN with 23
checks passed; slack, clocks, electrical, ir and drc stay open under rows of
`signoff/pending`.

Full pass 2 (flow of commit 16c4c73, `runs/full-2.rst`) takes the frozen
53% outline, a new supply grid, a new clock tree and a slew repair margin.
Its grid gives 0.82% of static drop at placement against 3.78% for full
pass 1's, and its tree 335 ps of insertion delay against 350 ps at the
placement estimate. Its detailed routing did not converge: we
stopped it with 663 markers left, every one a Rect Only marker on a clock
net that our hook had widened to a width the kit's width tables do not
allow. The hook now only spaces those nets, and the pass has no sign-off
run. Taken again from its placement with that hook, the tree reached global
routing with no overflow, +10.1 ps of setup and +10.0 ps of hold, and
350.7 ps of insertion and 94.4 ps of skew with global-route parasitics; its
detailed routing began from 51,521 markers, as full pass 1's did, and was
not finished at this commit.

What is closed: function, bench, coverage and mutants (every mutant of both
draws caught since the lane-flag test), equivalence, gate-level simulation,
LVS, routing, antennas, power, the constraint checks in both modes, the
approved cells and SLVT share, the floorplan targets, scan shift through
all nine chains, the four-state reset, and review finding D-1, which now
has its test. What is open: the rows of `signoff/pending` below, the
sign-off of full pass 2, and release 1.0 with its views.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | setup -2.7 ps on one input path (SS), hold -1.0 ps on one scan path (FF); every other endpoint met in both modes at SS, TT and FF | `signoff run`, full pass 1 ECO |
| throughput | one block per 256 cycles | 256.00 cycles a block | bench `case=workload` |
| bench | self-checking, every run passes | 12 of 12 runs pass, bit-exact with the model, and on both netlists (gatesim) | `signoff run`, full pass 1 ECO |
| coverage | 90% of lines and branches | 99.8% and 99.9% | `signoff run --only coverage`, commit f231df6 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | `signoff run --only mutants`, commit f231df6 |
| equivalence | routed netlist equal to synthesis and RTL | proved | `signoff run` (equiv, rtl), full pass 1 ECO |
| four-state reset | no control output unknown after reset | passes | `tests/reset_x/run.sh` |
| ring configuration take (D-1) | neither mixed value taken | 19 of 19 checks pass; a one-sample ring fails 18 | `make ring-bench` |
| approved cells | no instance off the list | passes, 125,416 instances of 222 cells | `make cells-check-final`, full pass 1 ECO |
| SLVT share | at most 35% of cells | 0.7% (clock tree), no SLVT flop | `make check-floorplan-final`, full pass 1 ECO |
| outline | 36,330 to 36,600 um2 die, about 1.6:1 | 241.056 by 151.47 um die (36,513 um2), 238.896 by 149.31 um core; full pass 1 was built in the earlier 237.6 by 148.5 um core | flow settings, floorplan check in CI |
| utilization | 53% at RTL freeze | 52.9% at the floorplan (full pass 2), 53.7% placed | floorplan log of full pass 2; CI's floorplan check |
| insertion delay and skew | at most 350 ps and 80 ps | `clk` 351.7 ps and 77.5 ps at SS, 255.0 and 74.9 ps at FF, the same in shift; `ring_clk` 100.2 and 4.0 ps. Insertion missed by 1.7 ps | `make clock-tree`, full pass 1 ECO |
| port registers | within 55.6 ps of the mean arrival (sign-off) | within 50 ps at every corner | `signoff run` (clocks), full pass 1 ECO |
| clock-pin slew | 60 ps at TT (sign-off) | 84.1 ps at 16 pins. Missed | `signoff run` (clocks), full pass 1 ECO |
| data slew | Liberty's 320 ps | 325 ps at 2 pins. Missed | `signoff run` (electrical), full pass 1 ECO |
| port budgets | `smp_` 450, `sym` 500, `coef_` 560 ps, ring 4 ns | in the SDC from the mean arrival; output paths +189 ps at SS | `signoff run` (sdc, slack), full pass 1 ECO |
| routing layers | signals M2 to M7, M8 and M9 for power | nothing above M7, no opens, shorts or router markers | `signoff run` (routing), full pass 1 ECO |
| scan | 8 chains on `clk`, 1 on `ring_clk` | 9 chains shift through the routed netlist | `make scan-shift-final`, full pass 1 ECO |
| power | none given | 55.7 mW at TT on the workload, 37.4 mW of it the macros (an estimate on typical-only macro models) | `signoff run` (power), full pass 1 ECO |
| static IR drop | at most 3% a rail | 3.45% on VDD and 3.12% on VSS. Missed; 0.82% and 0.89% at placement on full pass 2's grid | `signoff run` (ir), full pass 1 ECO; `make ir-place`, full pass 2 |
| DRC | clean | 180 markers in full pass 1's supply via stacks. Missed; full pass 2's grid has no such stack | `signoff run` (drc), full pass 1 ECO |
| LVS, antennas | clean | clean | `signoff run` (lvs, antenna), full pass 1 ECO |

The RTL is frozen at commit ce5cf29, and the outline is fixed at a core of
238.896 by 149.31 um, 53% of the scan-inserted netlist (`doc/plan.rst`, RTL
freeze).

## Release

No release has been made. The hand-off views in `views/` (LEF abstract and
timing models at the slow, typical and fast corners) and the integration
notes in `doc/integration.rst` were written by `make views` from full pass
1's ECO database, in its outline of 237.6 by 148.5 um, and are not the
release's. `signoff run` compares them with the views of the database it
signs (`[[rebuilt]]`), so they are rebuilt with the next layout.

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
- Full pass 2's wide clock nets broke the kit's width tables, and its
  routing never converged (`runs/full-2.rst`). The clock tree that replaces
  them, with spacing only, has not been built or measured yet, so full
  pass 2's clock figures at placement and global route rest on wires that
  cannot be drawn.
- The timing models carry no OCV derate (`write_timing_model` drops it),
  and their output hold uses the late clock-to-output, 31 ps optimistic on
  the symbol lanes and 149 ps on `coef_ready` at the slow corner
  (`doc/integration.rst`).
- The ECO's skew step only slows early leaves; it cannot speed up a late
  one, since the tree's buffers are already BUFx24.
- Gate cloning was tried and left off (`runs/cts-trials.rst`).
