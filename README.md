# Lienz-SCD

Lienz-SCD is the sidelink control information decoder of a V2X handset modem. It takes
descrambled soft bits from the equalizer, undoes polar rate matching, and decodes the code with a
successive-cancellation list decoder of seven paths, four min-sum processing elements a path and
lazy path copy. The first-stage SCI is found by blind search over the candidates of a slot, its
fields set up the second-stage decode, and every decoded codeword leaves as a two-word report. The
block also carries a neighbour's 192-bit soft-bit bus through exactly two pipeline registers. It
is one flat ASAP7 hard macro at 850 MHz with nine SRAM macros.

![Routed layout](doc/layout.png)

The picture is the layout of release 1.0 (run 25, commit `fc84db1`), after the post-route ECO
stage: the two channel buffers at the west edge, four path banks west and three east of the
processing elements, and the bus corridor along the north edge.

## Targets and results

Release 1.0 is signed off. `make signoff` from a clean build folder at commit `fc84db1` (run
25 in [runs/](runs/README.rst)) built the layout to GDS, ended in SIGNOFF PASS with 30 checks
passed and four not applicable, and every own script passed. The release run of the sign-off
command on the same build (run 26) ended in SIGNOFF PASS with the six kept faults of the own
checks caught, and so did its repeat with the open row below listed (run 27). The excerpts are in
[runs/16_release.rst](runs/16_release.rst). [signoff/pending](signoff/pending) holds two rows of
the project's own, for surviving mutants without a proof, which the sign-off command does not
judge.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns (850 MHz), 35 ps uncertainty | +77.3 ps, TNS 0 | run 25 |
| reg_clk | 2.352 ns (425 MHz), generated from core_clk | met in the same check | run 25 |
| hold at FF | 8 ps uncertainty | +9.7 ps | run 25 |
| hold at the input ports, FF, ideal input edge | passes without the BUFx4 driver | +12.8 ps (ECO stage report) | run 25 |
| scan shift | 5.0 ns (200 MHz) | +343 ps setup, +9.7 ps hold | run 25 |
| decode latency, N = 512 | at most 1,900 cycles | 1,765 in the bench, 1,791 worst by the plan's formula | run 25 |
| decode latency, N = 1,024 | at most 3,900 cycles | 3,688 in the bench, 3,698 worst by the formula | run 25 |
| placed cells | about 50,000 | 48,113 synthesized, 51,315 placed, 59,050 final with hold buffers | run 25 |
| outline | twice as wide as tall, 46% starting utilization, fixed at RTL freeze | 210.06 x 105.03 um (22,063 um2), 45.7% | run 25 |
| SLVT share | at most 28% of cells | 5.3% | `make targets`, run 25 |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 1.79% VDD, 1.71% VSS (estimate) | run 25 |
| power, workload at TT | | 75.3 mW (estimate) | run 25 |
| clock skew and insertion, core_clk registers | | 22.4 ps skew, 245 ps mean at SS; 18.6 ps, 139 ps at FF | `make targets`, run 25 |
| routing layers | signals M1 to M7, power M8 and M9 | routing check passed, 0 router violations | run 25 |
| DRC and LVS | no error beyond a stock block's | passed (DRC on 49 of 242 windows, LVS by metal trace) | run 25 |
| through-bus | exactly two cycles, through any reset | checked on every cycle of every bench run | run 25 |
| coverage | 90% of lines and branches | 98.8% and 98.2% | run 25 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | run 25 |
| scan chains | every chain shifts intact | 16 chains of 557 to 632 flops | `make scan-sim`, run 25 |
| reset | no control output unknown after reset | three four-state reset runs pass | `make reset-sim`, run 25 |
| hand-off views | agree with each other and with the layout | models within 0.6 ps of the layout's port timing | `make views`, run 25 |

Every figure that touches an SRAM rests on its typical-only timing view, and power and IR drop on
its Liberty and 3 mW each, so those figures are estimates.

## What is signed off and what is not

Signed off means the two runs above: every check of the sign-off command passed on the layout
that `make signoff` builds from this commit, and so did the project's own scripts (scan shift,
four-state reset, floorplan and scan targets, clock and cell targets, and the view check). The
sign-off command is a tool the project needs; the other tools, their versions and which one runs
each step are in [tools/README.rst](tools/README.rst).

The figures leave out what the kit and the views do not hold:

- The SRAMs have typical-only timing views and no layout, so every path through them carries a
  10% derate as an estimate, their power is taken as 3 mW each, and they are empty cells in the
  GDS that DRC and LVS see only as their LEF pins and blockages.
- DRC runs the kit's deck on 49 of the die's 242 windows, and LVS traces the GDS's metal to the
  cells' pins without extracting devices, because the kit has no LVS deck.
- IR drop is fed at every M9 strap with an ideal supply. A bump map from chip integration may
  give more.
- 1,139 of 28,672 points of the register-by-register comparison rest on 20,000 random cycles. The
  placed netlist's own sequential proof (`make equiv`) is complete.

Open items. The first stands in the pending list, and the others are weaknesses found and
written down. None is a miss of the sign-off command.

- Mutants. Four of the all-modules draw and one of the control draw survive.
  The four of the all-modules draw are claimed to change no output. Of their sequential proofs
  ([tests/proofs](tests/proofs/README.rst), `make proofs`) one is proved (lane 7's index bit 3 in
  code construction) and three end undecided after 900 s, so `make proofs` fails and the row
  `proofs` stands in [signoff/pending](signoff/pending). The control survivor (`scd_code_construction.sv` line 583) is argued in
  [tb/README.rst](tb/README.rst), not proved, and has a pending row of its own.
- The bench cannot tell from outside whether a clear or preset wins on a shared edge or the event
  is counted first, only that no write is lost. `CNT_LEN_ERR` is not driven to saturation.
- The view check compares the first point of each Liberty table at 5 fF, and only the functional
  mode has a timing model.

## Release 1.0

Release 1.0 is the tag `v1.0`. Its RTL, constraints, flow, testbench and sign-off configuration
are those of commit `fc84db1`, which `make signoff` from a clean checkout (run 25) and the release
run of the sign-off command on the same build (run 26) signed off. Later commits up to the tag
change only documents, run records, the mutant proofs and the pending row, and run 27 repeated the
release run with that row at `4919a74`.
`make views` builds its hand-off views from the database after the post-route ECO stage into
`build/flow/views`, and [doc/integration.rst](doc/integration.rst) tells chip integration how to
use them. In a new clone with an empty `HOME`, following this README alone, `make ci` took
6 minutes, `make signoff` 18 and `make views` under 2 (run 24). At the release `make signoff`
runs the view check too and took 21 minutes (run 25).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: data flow, clocks and resets, coding chain, decoder rules, memories, schedule and budgets, floorplan, power grid |
| [doc/interface.rst](doc/interface.rst) | ports, stream protocols, report format, register map, and every meeting of requests |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: clock relation and skew, resets, budgets, pins, supplies, views |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [runs/README.rst](runs/README.rst) | the table of flow runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which one runs each step |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAMs and the clock-gate cell, written from their pins |
| `model/` | the bit-exact reference model, its encoder chain and the TS 38.212 tables |
| `tb/` | the self-checking top-level testbench |
| `tests/` | `cases/`, the bench's vectors made by `tests/gen_cases.py`; `unit/`, the unit benches; `faults/`, the kept faults of the own checks; `proofs/`, the proofs of surviving mutants |
| `constraints/` | the SDC of both modes |
| `flow/` | the layout scripts, one per stage, and `flow.mk` |
| `scripts/` | the ROM generator, the floorplan and scan target check and the view check |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `tools/` | everything that names the tools we run today |

## Building and testing

The project needs the sign-off command `signoff` on the `PATH`, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3 with NumPy, Verilator, Yosys and ABC, and the
tools listed in [tools/README.rst](tools/README.rst). Results go to `build/`, which may be a plain
folder or a link to a larger disk; a whole `make signoff` needs about 10 GB of memory and 6 GB
of disk there. The test command, which CI runs, is

    make ci

It runs the model's own tests, checks the committed cases and ROMs against their generators, runs
the unit benches and the sign-off command on the sources (lock, design, bench, mutants and
coverage), builds the layout through
detailed placement, checks it against the floorplan and scan targets, proves the placed netlist
equal to the RTL and runs the early sign-off on the placed design. Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make eco`, `make gds` | the layout to that stage, in `build/flow`; `eco` is the post-route repair on extracted wires |
| `make views` | the hand-off views: abstract LEF, routed netlist, Liberty and SPEF for each corner, SDC of both modes, beside the GDS |
| `make signoff` | every stage to GDS from an emptied `build/flow`, the whole sign-off run, and the project's own scripts, the view check included |
| `make unit` | the unit benches of the list decoder, the front end and the control units |
| `make proofs` | the sequential proofs that surviving mutants change no output |
| `make reset-sim` | the four-state reset simulation of the whole block |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist |

`build/` is where every result goes; nothing in it is committed. The level is flat, so there is
no flat-timing script across a hierarchy.
