# Karoo-FDE

Karoo-FDE is the hybrid frequency-domain and decision-feedback equalizer of
one spatial stream of a 60 GHz single-carrier receiver. It takes two 6-bit
complex samples per cycle, transforms each 512-sample block with a pipelined
two-path FFT, multiplies every bin by its MMSE feedforward coefficient,
transforms back, and hands the blocks alternately to two decision-feedback
engines that cancel eight postcursor taps and stream one soft symbol per
cycle each. It is one flat hardened block, `karoo_fde`, on ASAP7 at 900 MHz
with the approved cell list and ten SRAM macros.

![Routed karoo_fde, release 1.1](runs/full-6-eco-route.png)

The routed block of release 1.1: the transforms' register files and the
coefficient RAM on the north edge, the block buffers on the south edge, the
engines east of them. The picture is from `make layout-image` on the final
database at 640 pixels for the die.

## Status

Release 1.1 (commit 6b54fec) is **signed off**. One uninterrupted
`make signoff` from an empty `build/` in a fresh clone of that commit
(full pass 7) ended SIGNOFF PASS with every one of our own checks passing,
the views checks included, in 3 hours 51 minutes on fifteen threads. Its
final layout is byte for byte that of full pass 6, on which the release
run, `signoff run signoff/karoo_fde.toml -j 8 --release`, ended SIGNOFF
PASS with nothing open (run records "Full pass 7", "Full pass 6" and
"Release 1.1"). The table below gives its figures. Release 1.0 (commit
3ca2f6c) stays buildable as released.

Full pass 7 took 1 hour 39 minutes of flow to GDS, 1 hour 22 minutes of
ECO, 13 minutes of views and their checks, 19 minutes of sign-off and 17
minutes of own checks. Full pass 6, the same `make signoff` at commit
eb5aa3b one step before the views were committed, took 3 hours 36 minutes
on the same machine.

Release 1.1 brings

- timing models, late and early for each corner, that bound the block at
  every port against flat timing with the SDC's derates, and a comparison
  that fails on any figure more than 1 ps optimistic (3,238 figures a
  corner pass, and release 1.0's models fail it with 3,155 at the slow
  corner);
- plain SDCs for the top, one a mode and corner, checked in OpenSTA against
  the block's own constraints within 1 ps at every corner;
- an ECO whose routing keeps the first routing's wires and routes the nets
  that it changed, and falls back to routing the whole block again in a new
  session when markers outlast 10 iterations, as it did here;
- fifteen threads in the stages that scale, and CI that takes its cores
  from the machine;
- power and static drop taken at the slow corner, where the specification
  sets its targets.

What stays open: the ECO's incremental routing still leaves two spacing
markers between two wide clock nets, so the ECO routes the whole block
again (50 minutes in full pass 7). Routing every wide clock net with the
changed nets clears them in 23 minutes, but that ECO missed sign-off by
2.6 ps of setup and 1.4 ps of hold, so the flow does not use it yet (run
record "Full pass 7"). The weaknesses below stay.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | setup +7.4 ps (SS), +189 ps (TT), +272 ps (FF); hold +2.7 ps (FF), +13.3 ps (TT), +28.2 ps (SS); shift mode setup +949 ps, hold the same as func | `signoff run` (slack) |
| throughput | one block per 256 cycles | 256.00 cycles a block | `signoff run` (goals) |
| bench | self-checking, every run passes | every run passes, bit-exact with the model, and on both netlists (gatesim) | `signoff run` (bench, gatesim) |
| coverage | 90% of lines and branches | 99.8% and 99.9% | `signoff run` (coverage) |
| mutants | 26 of 30 and 14 of 20 caught | every mutant of both draws caught | `signoff run` (mutants) |
| equivalence | routed netlist equal to synthesis and RTL | proved | `signoff run` (equiv, rtl) |
| four-state reset | no control output unknown after reset | passes, 1,099 cycles | `make reset-x` |
| ring configuration take (D-1) | neither mixed value taken | 19 of 19 checks pass; a one-sample ring fails 18 | `make ring-bench` |
| approved cells | no instance off the list | passes, 126,315 standard cells of 231 masters | `make cells-check-final` |
| SLVT share | at most 35% of cells | 0.9%, no SLVT flop | `make check-floorplan-final` |
| outline | 36,330 to 36,600 um2 die, about 1.6:1 | 241.056 by 151.47 um die (36,513 um2), 238.896 by 149.31 um core | `signoff run` (size) |
| utilization | 53% at RTL freeze | 52.9% at the floorplan, 54.8% routed | floorplan log; `make check-floorplan-final` |
| insertion delay and skew | at most 350 ps and 80 ps | `clk` 329.1 ps and 73.4 ps at SS, 245.9 and 69.2 ps at FF, the same in shift; `ring_clk` 112.1 and 8.4 ps | `make clock-tree` |
| port registers | within 55.6 ps of the mean arrival (sign-off) | within 34.4 ps | `signoff run` (clocks) |
| clock-pin slew | 60 ps at TT (sign-off) | 52.9 ps at the worst of 14,991 pins | `signoff run` (clocks) |
| data slew | Liberty's 320 ps | 281.4 ps at SS, 257.2 ps at FF | `signoff run` (electrical) |
| port budgets | `smp_` 450, `sym` 500, `coef_` 560 ps, ring 4 ns | in the SDC from the mean arrival | `signoff run` (sdc, constrained) |
| routing layers | signals M2 to M7, M8 and M9 for power | nothing above M7, no opens, shorts or router markers | `signoff run` (routing) |
| scan | 8 chains on `clk`, 1 on `ring_clk` | 9 chains shift through the routed netlist; in CI, the placed database's 9 chains run from `scan_in[n]` to `scan_out[n]` on one clock each | `make scan-shift-final`; `make check-floorplan` |
| power | none given | 55.7 mW at SS on the workload, 37.4 mW of it the macros (an estimate on typical-only macro models) | `signoff run` (power) |
| static IR drop | at most 3% a rail | 1.07% (6.75 mV) at SS | `signoff run` (ir) |
| DRC | clean | no marker beyond the 17 rules that stock blocks break too | `signoff run` (drc) |
| LVS | clean | clean | `signoff run` (lvs) |

The RTL is frozen at commit ce5cf29, and the outline is fixed at a core of
238.896 by 149.31 um, 53% of the scan-inserted netlist (block plan, RTL
freeze).

## Release

Release 1.1 is commit 6b54fec, and one uninterrupted `make signoff` of
that commit ends SIGNOFF PASS (full pass 7). Its release run,
`signoff run signoff/karoo_fde.toml -j 8 --release`, ended SIGNOFF PASS
with nothing open on the databases of full passes 6 and 7, which are the
same to the byte (run record "Release 1.1"), and the table above gives its
figures, which equal those that both passes' `make signoff` recorded in
`runs/signoff.csv`. Its
views in `views/` are the LEF abstract and a late and an early timing
model a corner, written by `make views` from that database; the
integration notes say how the top reads them and give their comparison
with flat timing. The plain SDCs a mode and corner, the GDS, the netlist
and the SPEF are build products of `make views`.

Release 1.0 is commit 3ca2f6c, and a checkout of that commit rebuilds it
(run record "Release 1.0"). Its models, one a corner from
`write_timing_model`, understate the block by up to 32.2 ps of setup at
the slow corner and fail the comparison of release 1.1.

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
| `scripts/` | the approved cell list, its netlist check, the floorplan and clock checks, the timing models and top SDC with their checks, the layout picture |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the hand-off abstract and timing models, written by `make views` |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout and the `signoff`
command, which is the project's sign-off; no package provides them. It also
needs Verilator, Icarus Verilog 13, Tcl, make, g++ and Python 3 with numpy,
which `.ci/run` installs from Debian's packages (numpy with pip for a Python
outside the system's) where they are missing. The four-state reset test
needs Icarus Verilog 13, since Debian's 12.0 leaves the cell models' delayed
clock and data undriven.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: missing packages, model, cases, sign-off's lock, design, bench, coverage and mutants checks (in the background on half the cores that the script may use), four-state reset, ring bench, cell list, flow through placement (on the other half), early sign-off, the floorplan and chain check and its refusal of broken chains, the clock check's refusal of an untreed database |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make ring-bench` | the ring alone, with the shadow changed between the core's two samples |
| `make cases` | rebuilds `tests/cases` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to each stage, in `build/flow`, fifteen threads on the cores that make may use; `finish` writes the GDS |
| `make ir-place` | the flow's static IR-drop analysis on the placed database, with the macros' design currents |
| `make check-floorplan`, `cells-check-place`, `scan-shift` | the project's own checks of the placed design; `check-floorplan` also traces the nine scan chains from `scan_in` to `scan_out` and checks each flop's clock and scan enable |
| `make check-floorplan-negative` | the floorplan and chain check on the placed database with one chain cut, two chains' ends swapped, a `ring_clk` flop in a core chain and one scan enable off `scan_en`, which must name each fault and pass the chains left whole |
| `make eco` | the scripted ECO on the routed database, as the flow variant `eco`: repair and legalization, then `make eco-route`, which routes the changed nets and keeps every other wire, and routes the whole block again in a next attempt when markers outlast 10 iterations |
| `make views` | the LEF abstract, the late and early timing models a corner a session, the plain SDC of each mode and corner, the approved-list report and the hand-off copies, from the final database; the abstract and models go to `views/` |
| `make views-compare`, `views-sdc-check` | the models against flat timing and the plain SDCs against the block's own, each failing on a figure off by more than 1 ps; the `-negative` targets show each failing on a bad input |
| `make stock-ir` | the flow's own static drop analysis of the final database and its worst point, at the flow's default activity |
| `make signoff` | the whole level from the sources to GDS with the ECO, the views and their checks, `signoff run` on every check (recorded in `runs/signoff.csv`), and the own checks of the final layout (`cells-check-final`, `check-floorplan-final`, `clock-tree`, `scan-shift-final`, `reset-x`); each step's time goes to `build/signoff-times.txt` and `make stage-times` lists the flow's; not part of CI |

CI places without the timing- and routability-driven passes of global
placement, which take 24 of its 25 minutes at this size; nothing that CI
checks depends on them. `.ci/run` at commit 23da705 with the present script
passed on fresh clones in 1,209 s on all 15 cores and in 1,355 s under
`taskset -c 0-7` with an empty `HOME`, at the release commit 6b54fec
in 1,068 s and at commit 3935a30 in 1,188 s, both on all 15 cores with an
empty `HOME`, against an aim of 20 minutes. At commit af7cd9c, on a slower
machine (Xeon at 2.0 GHz, where synthesis took 9 minutes 16 seconds in
place of about 4), it passed 14 of 14 in 2,199 s with an empty `HOME` and
no other environment, 1,736 s of it in the flow; the chain check and its
negative case add about 75 s (run record "Chain check on the placed
database").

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
- The ECO's routing keeps the first routing's wires, but on full passes 4
  to 7 it left two spacing markers between two wide clock nets, one that
  it routed again and one that it kept, and it then routes the whole block
  again in a new session (50 minutes on fifteen threads in full pass 7,
  after 24 for the first try). Routing all the wide clock nets together
  with the changed nets cleared them, but moved the clock arrivals enough
  that sign-off failed by 2.6 ps of setup and 1.4 ps of hold, since the
  ECO's repair margins are taken before its routing (run record "Full pass
  7"). The fallback writes its wire-free database over
  `5_4_eco_place.odb`, so a later `make eco-route` without `make eco`
  routes the whole block too.
  The check for cut wire ends that would stop the router with DRT-1231
  knows only each pin's preferred access point, since the database does
  not give the router's others, and looks only at the 0th iteration's
  worker edges. A stop that it did not foresee costs one more attempt
  (`make eco` allows three).
- The ECO repairs on the first routing's parasitics, and its new and changed
  nets are timed without wire, which is optimistic for setup, so it repairs
  setup to 20 ps. A split leaf's two nets get a star estimate of their wire
  and their registers 10 ps more hold uncertainty while hold is repaired;
  both are estimates, not extractions. After full pass 6's full reroute
  sign-off gave +7.45 ps of setup and +2.66 ps of hold.
- The timing models' checks are single values measured with ideal edges at
  the pins. With the SDC's `BUFx4` driving them, input setup grew by up to
  31.7 ps and `clk`'s latency by 10.9 ps at the slow corner (integration
  notes, Timing models). The models and the flat figures that they are
  compared with come from one measuring script, `scripts/port_arcs.tcl`.
- A plain SDC for the top names one reference register a clock, and the
  register nearest the mean arrival differs between corners, so there is a
  file for each mode and corner, and the top must read the one of the
  corner that it times. The best single file a mode missed the block's
  port slacks by up to 1.107 ps on full pass 6's database.
- The ECO's skew step only slows early leaves. A smaller leaf unloads its
  parent and brings its neighbours earlier, so on full pass 4 its first
  round raised the skew and was undone; shifting whole gate domains at
  their root buffers is the better handle, and is not written yet.
- The chain section of the floorplan check has run on CI's placed
  database and on the flow's routed and final databases of commit
  5912273, but not on an ECO's result, so `check-floorplan-final` with it
  is untried (run record "Chain check on the placed database").
- Clock gate cloning was tried and left out of the flow (run record "Clock
  tree trials on full pass 1's placement").
