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

The block is **not signed off**. The full-size block has been taken from
RTL to GDS and through the whole `signoff run` in both modes (full pass 1,
flow of commit 2b3af25, RTL frozen at commit ce5cf29). The run ended
SIGNOFF FAIL on a short list of misses, each of which stands in
`signoff/pending` with its figure: one setup and one hold endpoint by under
3 ps, clock-pin slew at 18 pins, data slew at 20 pins, IR drop of 3.45%
against 3%, and 180 DRC markers in the supply via stacks between M5 and M8.
Our own clock check also fails: insertion delay is 379 ps and skew 103 ps at
the slow corner, against 350 and 80 ps. Figures below are from full pass 1
(`runs/full-1.rst`) unless the source says otherwise. A scripted ECO on the
routed database (`make eco`, `flow/eco.tcl`: ten clock buffers up to BUFx24,
repair of slew, setup and hold, 170 nets routed again with no marker) then
brought the slow corner's `clk` skew to 77.5 ps and insertion to 351.7 ps
(fast corner 255.0 and 74.9 ps, met), and its whole sign-off run ended
SIGNOFF OPEN with 23 checks passed and only ir, drc, slack, clocks and
electrical open under `signoff/pending`; that run is not yet written up in
`runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | setup -2.4 ps (one endpoint, SS), hold -0.6 ps (one endpoint, FF); every other endpoint met in both modes at SS, TT and FF | `signoff run`, full pass 1 |
| throughput | one block per 256 cycles | 256.00 cycles a block | bench `case=workload` |
| bench | self-checking, every run passes | 12 of 12 runs pass, bit-exact with the model; also on the synthesized and routed netlists from four starts each (gatesim) | `signoff run`, full pass 1 |
| coverage | 90% of lines and branches | 99.8% and 99.9% | `signoff run`, full pass 1 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 19 of 20 | `signoff run`, full pass 1 |
| equivalence | routed netlist equal to synthesis and RTL | proved, every output, register, clock, reset and macro input | `signoff run` (equiv, rtl), full pass 1 |
| four-state reset | no control output unknown after reset | passes | `tests/reset_x/run.sh` |
| approved cells | no instance off the list | routed netlist passes, 125,406 instances of 221 cells | `make cells-check-final`, full pass 1 |
| SLVT share | at most 35% of cells | 0.7% (clock tree), no SLVT flop | `make check-floorplan-final`, full pass 1 |
| outline | about 1.6:1, long side west to east | 237.6 by 148.5 um core (1.600), die 239.76 by 150.66 um | floorplan check, full pass 1 |
| utilization | 53% at RTL freeze | 53.5% for the scan-inserted netlist at placement (trial 5), 54.8% routed | floorplan check |
| placed cells | about 50,000 (estimate); the locked limits plan 100,000 | 125,396 placed, 123,000 synthesized (1.16 times the plan without buffers, within sign-off's 1.5) | `signoff run` (placement, size) |
| insertion delay and skew | at most 350 ps and 80 ps | `clk` 378.8 ps and 103.2 ps at SS, 264.6 and 84.7 ps at FF; `ring_clk` 99.7 and 4.0 ps. Missed | `make clock-tree`, full pass 1 |
| port registers | within 25 ps of the mean arrival (plan), 55.6 ps (sign-off) | within 45 ps at every corner | `signoff run` (clocks), full pass 1 |
| clock-pin slew | 60 ps at TT (sign-off) | 86.5 ps at 18 pins. Missed | `signoff run` (clocks), full pass 1 |
| port budgets | `smp_` 450, `sym` 500, `coef_` 560 ps, ring 4 ns | in the SDC from the mean arrival; output paths +174 ps at SS | `signoff run` (sdc, slack), full pass 1 |
| routing layers | signals M2 to M7, M8 and M9 for power | nothing above M7, no opens, shorts or router markers | `signoff run` (routing), full pass 1 |
| scan | 8 chains on `clk`, 1 on `ring_clk` | 9 chains shift through the routed netlist | `make scan-shift-final`, full pass 1 |
| power | none given | 55.6 mW at TT on the workload, 37.4 mW of it the macros | `signoff run` (power), full pass 1 |
| static IR drop | at most 3% a rail | 3.45% on VDD and 3.12% on VSS at the register file of inverse stage 6. Missed | `signoff run` (ir), full pass 1 |
| DRC | clean | 180 markers (M6.W.2 138, V7.M7.EN.1 42), all in the supply via stacks between M5 and M8. Missed | `signoff run` (drc), full pass 1 |
| LVS, antennas | clean | clean | `signoff run` (lvs, antenna), full pass 1 |

The RTL is frozen at commit ce5cf29, and the outline is fixed at a core of
237.6 by 148.5 um, where the scan-inserted netlist measures 53.5%
(`doc/plan.rst`, RTL freeze).

## Repository

| folder | contents |
|---|---|
| `doc/` | the block plan (specification), the interface specification, the plan review table |
| `rtl/` | SystemVerilog RTL, one module per file, and the project's macro models in `rtl/macros/` |
| `model/` | the bit-exact reference model and the generator of the bench cases |
| `tb/`, `tests/` | the self-checking top-level bench, its cases, the four-state reset test |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks and the constraints by mode |
| `scripts/` | the approved cell list, its netlist check, the floorplan check, the layout picture |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy, and the `signoff` command, which is the
project's sign-off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model, cases, bench and mutants through `signoff`, four-state reset, cell list, flow through placement, early sign-off, floorplan check, the clock check's refusal of an untreed database, scan shift |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make cases` | rebuilds `tests/cases` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow up to each stage, in `build/flow`; `finish` writes the GDS |
| `make check-floorplan`, `cells-check-place`, `scan-shift` | the project's own checks of the placed design |
| `make signoff` | the whole level from the sources to GDS, then `signoff run` on every check and the project's own checks of the final layout (`cells-check-final`, `check-floorplan-final`, `clock-tree`, `scan-shift-final`); not part of CI, about three hours |

## Known weaknesses

- The block is about two and a half times the customer's 50,000-cell estimate. The seven
  twiddle multipliers of each transform and the engines' per-block tables
  are most of it; the plan's size section gives the breakdown.
- Mutant survivor in full pass 1, as at commit ce5cf29: the soft
  stage's `soft_valid` condition stuck at 1 for `symN_packet`, which changes
  no port value because the packet flag is 0 outside a block's first
  symbol. Earlier draws also left the clock gates' test-enable inversion,
  which has no functional effect.
- Yosys's `read_slang` sign-extends a size cast of a bit-select of a signed
  typedef, where Verilator zero-extends. The engine's constants avoid the
  pattern, and the mutant check, which simulates Yosys's reading of the RTL,
  caught the one case. Since full pass 1, `gatesim` also runs the whole
  bench on both netlists, and passes.
- The core's two-sample take of the ring configuration (review finding D-1)
  has no test, because a two-state simulation cannot place an edge inside
  the shadow register's change.
- The clock tree misses its insertion delay and skew targets. The tree
  builder's H-tree is nine buffer stages deep from the pin to a gated
  register, and a few of its upper nets, sized on placement estimates, came
  out long and slow once routed. The plan's own trunk, or a tree with wider
  upper levels, is still to be built.
- Our clock check cannot measure the shift mode: with `scan_en` held at 1,
  OpenSTA passes no edge through the ICG cells, so the gated registers carry
  no arrival, and the check fails that mode rather than skip it. The tree is
  the same in both modes, and sign-off's `clocks` check, which times the
  gates, passes the shift mode's port-register skew.
- The IR drop and DRC misses both come from the supply grid: the register
  files on the north edge draw their power through M5 straps, and pdngen's
  via stacks between M5 and M8 leave M6 pads taller than the deck allows.
  Both need a grid change and a new layout.
- CI runs the flow to placement (about 35 minutes) and the scan shift
  simulation (about 11), so it takes about an hour, against an aim of 20
  minutes. `make signoff` is outside CI and takes about three hours.
