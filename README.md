# Karoo-FDE

Karoo-FDE is the hybrid frequency-domain and decision-feedback equalizer of
one spatial stream of a 60 GHz single-carrier receiver. It takes two 6-bit
complex samples per cycle, transforms each 512-sample block with a pipelined
two-path FFT, multiplies every bin by its MMSE feedforward coefficient,
transforms back, and hands the blocks alternately to two decision-feedback
engines that cancel eight postcursor taps and stream one soft symbol per
cycle each. It is one flat hardened block, `karoo_fde`, on ASAP7 at 900 MHz
with the approved cell list and ten SRAM macros.

![Placed karoo_fde, trial 5](runs/trial-5-place.png)

The placed block of trial 5: the transforms' register files on the north
edge, the coefficient RAM under the `coef_` pins, the block buffers on the
south edge. The picture is from `make layout-image`.

## Status

The block is **not signed off**. The RTL is complete at full size and
passes its bench bit-exactly against the reference model. The flow reaches
placement with setup met at 1.111 ns, the scan chains stitched and shifting.
Clock tree, routing, GDS and the whole sign-off run are still to come, and
the open items stand in `signoff/pending`. Figures are from commit 49ca0ed
(trial 5) for the layout and from the commit that adds this line for the
bench.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.111 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV | worst setup slack +10.6 ps after placement, slow corner, ideal clocks; hold -12.7 ps before repair | trial 5, commit 49ca0ed |
| throughput | one block per 256 cycles | 256.00 cycles a block | bench `case=workload`, HEAD |
| bench | self-checking, every run passes | 12 of 12 runs pass, bit-exact with the model | `signoff --only bench`, HEAD |
| coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, HEAD |
| mutants | 26 of 30 and 14 of 20 caught | passed, one survivor (listed below) | `signoff --only mutants`, commit ce5cf29 |
| four-state reset | no control output unknown after reset | passes | `tests/reset_x/run.sh`, HEAD |
| approved cells | no instance off the list | placed netlist passes | `make cells-check-place`, trial 5 |
| SLVT share | at most 35% of cells | 0.1% after placement, no SLVT flop | floorplan check, trial 5 |
| outline | about 1.6:1, long side west to east | 237.6 by 148.5 um core (1.600) | floorplan check, trial 5 |
| utilization | 53% at RTL freeze | 53.5% after placement, before the tree | floorplan check, trial 5 |
| placed cells | about 50,000 (estimate) | 127,502 instances with taps and macros, 123,010 synthesized | trial 5 |
| insertion delay and skew | at most 350 ps and 80 ps | not measured, no tree yet | open |
| port budgets | `smp_` 450, `sym` 500, `coef_` 560 ps, ring 4 ns | in the SDC, early sign-off passes in both modes | `signoff --early`, trial 5 |
| routing layers | signals M1 to M7, M8 and M9 for power | flow limited to M2 to M7 | floorplan check, trial 5 |
| scan | 8 chains on `clk`, 1 on `ring_clk` | 9 chains stitched, shift passes on all | `make scan-shift`, trial 4 |
| static IR drop | at most 3% a rail | not run, no routed database | open |
| DRC, LVS, antennas | clean | not run | open |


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
| `bash .ci/run` | the test command: model, cases, bench and mutants through `signoff`, four-state reset, cell list, flow through placement, early sign-off and floorplan check |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make cases` | rebuilds `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/flow` |
| `make check-floorplan`, `make cells-check-place`, `make scan-shift` | the project's own checks of the placed design |
| `make check-floorplan`, `make cells-check-place`, `make scan-shift` | the project's own checks of the placed design |

## Known weaknesses

- The block is about twice the customer's 50,000-cell estimate. The seven
  twiddle multipliers of each transform and the engines' per-block tables
  are most of it; the plan's size section gives the breakdown.
- Mutant survivors at the last run (commit ce5cf29): the soft
  stage's `soft_valid` condition stuck at 1 for `symN_packet`, which changes
  no port value because the packet flag is 0 outside a block's first
  symbol. Earlier draws also left the clock gates' test-enable inversion,
  which has no functional effect.
- Yosys's `read_slang` sign-extends a size cast of a bit-select of a signed
  typedef, where Verilator zero-extends. The engine's constants avoid the
  pattern, and the mutant check, which simulates Yosys's reading of the RTL,
  caught the one case. No other check compares the two readings until
  `gatesim` runs on a final netlist.
- The core's two-sample take of the ring configuration (review finding D-1)
  has no test, because a two-state simulation cannot place an edge inside
  the shadow register's change.
