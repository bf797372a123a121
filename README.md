# Lienz-SCD

Lienz-SCD is the sidelink control information decoder of a V2X handset modem. It takes
descrambled soft bits from the equalizer, undoes polar rate matching, and decodes the code with a
successive-cancellation list decoder of seven paths, four min-sum processing elements a path and
lazy path copy. The first-stage SCI is found by blind search over the candidates of a slot, its
fields set up the second-stage decode, and every decoded codeword leaves as a two-word report. The
block also carries a neighbour's 192-bit soft-bit bus through exactly two pipeline registers. It
is one flat ASAP7 hard macro at 850 MHz with nine SRAM macros. A second macro of the same RTL,
the list-size-8 derivative `lienz_scd_l8`, decodes with eight paths and ten SRAM macros, for a
modem that wants the list size of the original plan ([below](#list-size-8-derivative)). Release
1.2 is a functional ECO on both frozen layouts that makes the ID register give the list size
([below](#release-12-eco-1-the-list-size-in-id)). Release 1.3 rebuilds both layouts from the same
RTL, constraints, outlines and pins with an eighth fewer cells and about 3% less power, and applies
the ECO to them again ([below](#releases)). Release 1.4 adds `lienz_scd_950`, a 950 MHz speed
grade with release 1.2's function in the release's outline and pins, which a chip with a faster
core domain puts in the release macro's place ([below](#speed-grade-950-mhz)). It leaves every
earlier layout as it was.

Release 1.5 gives the speed grade a revision B whose base layers carry 605 spare cells, and makes
ECO 2 on it, a change in metal alone that adds `STATUS.rpt_held` and `REVISION` (register map
revision 2) ([below](#speed-grade-revision-b-and-eco-2)). The 850 MHz macros have no spare cells.
Release 1.5 is commit `5e47655`.

![Routed layout](doc/layout.png)

The routed layout of release 1.3 (run 52), after the post-route ECO stage: the two channel
buffers at the west edge, four path banks west and three east of the processing elements, and the
bus corridor along the north edge.

![Placement by unit](doc/floorplan.png)

The same layout by unit, made by `make floorplan-picture` from the final DEF of run 52. It
outlines and labels the nine SRAMs, colours the standard cells by unit from their hierarchical
names (logic that synthesis left unnamed takes the unit of the cells it connects to, in a paler
shade), and marks the pins of each interface and the through-bus corridor on the north edge.

## Targets and results

Release 1.5 is signed off for the release, both ECO 1 builds, revision B of the speed grade and
ECO 2. `make signoff` of each of the six builds in a new clone at `7dddadd` with an empty build
folder, one build at a time (run 69), rebuilt the release, the derivative and both ECO 1 builds with
the same synthesized netlists and final DEFs as run 52 and revision B and ECO 2 with those of run
66, ended in SIGNOFF PASS for the release, both ECO 1 builds and ECO 2 with every own script
passing, and left the derivative open on its power goal as before. Revision B's sign-off command
in that run stopped at its `[frozen]` check, because the run had put revision B ahead of the
release whose final DEF that check reads; every other check and every own script passed, and its
release run once the release was built (run 70) ended in SIGNOFF PASS with every check and 9 of 9
kept faults caught. ECO 2's release run (run 71) ended in SIGNOFF PASS with 9 of 9 kept faults caught
([runs/23_release_1_5.rst](runs/23_release_1_5.rst)). The release's figures in this table are
still run 52's, which run 69 repeated.

At release 1.4, `make signoff` of all five variants in a new clone at `e7399f5` (run 59) rebuilt
the release, the derivative and both ECOs with the same synthesized netlists and final DEFs as
run 52, signed off the release, both ECOs and the speed grade, and left the derivative open on its
power goal as below. The release's figures in this table are therefore run 52's, and the grade's
are in its own section.

Release 1.3 is signed off for `lienz_scd` and both ECOs. `make signoff` of all four variants in a
new clone at commit `ef94b99` with an empty build folder (run 52 in [runs/](runs/README.rst))
ended in SIGNOFF PASS for the three, with every own script passing, and the release runs on those
builds (runs 53, 55 and 56) passed with every kept fault caught
([runs/21_release_1_3.rst](runs/21_release_1_3.rst)). The derivative's ECO passes because its
configuration carries no power goal, though its layout is the derivative's with one gate more. The derivative `lienz_scd_l8` is not signed
off at release 1.3: its run ended in SIGNOFF OPEN on one goal of this release, workload power at
most 81.5 mW, which it misses at 81.73 mW (see [below](#list-size-8-derivative)). Every limit of
the specification passes on it, and its last signed-off build is release 1.2's.
[signoff/pending](signoff/pending) holds that miss and one row of the project's own, for the
surviving mutant without a proof, which the sign-off command does not judge. The release run on
the derivative (run 54) caught every kept fault and failed on that goal alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns (850 MHz), 35 ps uncertainty | +44.0 ps, TNS 0 | run 52 |
| reg_clk | 2.352 ns (425 MHz), generated from core_clk | met in the same check | run 52 |
| hold at FF | 8 ps uncertainty | +2.1 ps | run 52 |
| hold at the input ports, FF, ideal input edge | passes without the BUFx4 driver | +3.4 ps (ECO stage report) | run 52 |
| scan shift | 5.0 ns (200 MHz) | +295.8 ps setup, +2.1 ps hold | run 52 |
| `scan_en` in shift, both edges | within 40% of the shift period | +1,819.1 ps setup at SS, +5.5 ps hold at FF | `make scan-enable`, run 52 |
| decode latency, N = 512 | at most 1,900 cycles | 1,778 worst over the bench's runs, 1,765 in the workload run, 1,791 worst by the plan's formula | run 52 |
| decode latency, N = 1,024 | at most 3,900 cycles | 3,696 worst over the bench's runs, 3,688 in the workload run, 3,698 worst by the formula | run 52 |
| placed cells | about 50,000 | 45,726 synthesized, 51,255 final with 800 hold-repair cells | run 52 |
| outline | twice as wide as tall, 46% starting utilization, fixed at RTL freeze | 210.06 x 105.03 um (22,063 um2), 44.3% | run 52 |
| SLVT share | at most 28% of cells | 6.0% | `make targets`, run 52 |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 1.78% VDD, 1.71% VSS (estimate) | run 52 |
| power, workload at TT | goal of release 1.3: at most 73.0 mW | 72.97 mW (estimate) | run 52 |
| cell area | goal of release 1.3: at most release 1.2's 8,876 um2 | 7,995 um2 | run 52 |
| hold-repair cells | goal of release 1.3: at most half of release 1.2's 7,055 | 800 (tree 609, routing 172, ECO stage 19) | `make targets`, run 52 |
| clock skew and insertion, core_clk registers | | 29.4 ps skew, 268 ps mean at SS; 19.5 ps, 151 ps at FF | `make targets`, run 52 |
| routing layers | signals M1 to M7, power M8 and M9 | routing check passed | run 52 |
| DRC and LVS | no error beyond a stock block's | passed (DRC on 49 of 242 windows, LVS by metal trace) | run 52 |
| through-bus | exactly two cycles, through any reset | checked on every cycle of every bench run | run 52 |
| coverage | 90% of lines and branches | 98.8% and 98.2% | run 52 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | run 52 |
| scan chains | every chain shifts intact | 16 chains of 557 to 632 flops | `make scan-sim`, run 52 |
| reset | no control output unknown after reset | three four-state reset runs pass | `make reset-sim`, run 52 |
| hand-off views | agree with each other and with the layout | functional and shift models at three corners within 0.10 ps (setup), 0.01 ps (hold), 0.90 ps (late) and 0.40 ps (early) of the layout's port timing at five table points, against 3.5, 0.8, 3.5 and 0.8 ps | `make views`, run 52 |

Every figure that touches an SRAM rests on its typical-only timing view, and power and IR drop on
its Liberty and 3 mW each, so those figures are estimates.

## What is signed off and what is not

Signed off means the runs above: every check of the sign-off command passed on the layout that
`make signoff` builds from this commit, and so did the project's own scripts (scan shift,
four-state reset, floorplan and scan targets, clock, cell and hold-cell targets, and the view
check). The sign-off command is a tool the project needs; the other tools, their versions and
which one runs each step are in [tools/README.rst](tools/README.rst).

The figures leave out what the kit and the views do not hold:

- The SRAMs have typical-only timing views and no layout, so every path through them carries a
  10% derate as an estimate, their power is taken as 3 mW each, and they are empty cells in the
  GDS that DRC and LVS see only as their LEF pins and blockages.
- DRC runs the kit's deck on 49 of the die's 242 windows, and LVS traces the GDS's metal to the
  cells' pins without extracting devices, because the kit has no LVS deck.
- IR drop is fed at every M9 strap with an ideal supply. A bump map from chip integration may
  give more.
- 1,135 of 28,672 points of the register-by-register comparison rest on 20,000 random cycles. The
  placed netlist's own sequential proof (`make equiv`) is complete.

Open items. The first two stand in the pending list, and the others are weaknesses found and
written down. None is a miss of a limit of the specification.

- The derivative's power goal of release 1.3 (81.5 mW) is missed at 81.73 mW, and 81.46 mW in the
  best trial. Its ten SRAMs take 72.9 mW that the layout does not change, so the goal asks 22%
  off the standard cells' power of release 1.2, and the trials took 19%. The pending row gives
  what each attempt moved.
- Mutants. Four of the all-modules draw and one of the control draw survive, and each is claimed
  to change no output. Four of these claims are proved by the sequential proofs of
  [tests/proofs](tests/proofs/README.rst) (`make proofs`): CRC column bit 19, the divider's
  overflow flag, lane 7's index bit 3 and the control survivor (`leaf_low_limit`), which no
  stimulus from the ports could reach ([tb/README.rst](tb/README.rst)). Bank 1's write enable
  stuck at 1 is undecided, so `make proofs` fails and the row `proofs` stands in the pending list.
  The speed grade's draw leaves the same five survivors, with the same results.
- The bench cannot tell from outside whether a clear or preset wins on a shared edge or the event
  is counted first, only that no write is lost.
- The bench's queueing rule leaves out the interleaver walk ahead of `cc_ready`. No run reaches
  it, and nothing proves that none can.
- Our requirements ask for clock gates behind wrappers. The RTL writes none: synthesis infers
  them, and their reset rests on the enable it builds, which the sign-off `rtl` check and the
  bench on the netlists cover ([doc/design_review.rst](doc/design_review.rst), row 3).
- Revision B's hold slack at FF is 1.4 ps (ECO 2's 1.5 ps), on a scan path that the grade now
  stitches after placement; the post-route ECO stage read it at +3.1 ps.
- Revision B's spare flops are free of dont_touch, as the tree builder needs, so the flow's
  threshold swaps made all 53 RVT, also in the SLVT clusters beside the selection cone.
- ECO 2's patch takes the read-data terms from simulation patterns; the sign-off equivalence check
  against its synthesis and the RTL check are what prove it. The patch's spares lie up to 34.8 um
  from the logic they joined.
- Hold slack at FF is 2.1 ps on the release, 2.2 ps on the derivative and 2.9 ps on the speed
  grade's 1.4 layout, against 9.7 and 10.3 ps in release 1.2, because one 3 ps margin now stands over the
  specification's 8 ps uncertainty
  ([doc/plan.rst](doc/plan.rst), Hold repair). A chip timer that reads the block's SPEF with a
  different extraction has that much room.

## List-size-8 derivative

![Derivative, placement by unit](doc/floorplan_l8.png)

The derivative is the same RTL with `SCD_LIST_SIZE=8`, which its own design description
([designs/lienz_scd_l8.json](designs/lienz_scd_l8.json)) sets for design and testbench. Its
sign-off configuration is [signoff/lienz_scd_l8.toml](signoff/lienz_scd_l8.toml), its cases are
in `tests/cases/lienz_scd_l8`, and every make target takes it with `VARIANT=lienz_scd_l8`, building
into `build/lienz_scd_l8`. The picture is its final layout of release 1.3 by unit (run 52): the
channel buffers west, four path banks in each group, two high, on both sides of the processing
elements, and the bus corridor along the north edge. The derivative is judged by the release's
testbench unchanged.

![Derivative, routed layout](doc/layout_l8.png)

At release 1.3, `make signoff` in the same clone (run 52) ended for the derivative in SIGNOFF OPEN
with 28 checks passed and one open, the goal on workload power, and every own script passed, the
view check among them. The goal is release 1.3's own (3% under release 1.2's 83.97 mW), not a
limit of the specification, and it stands in the pending list with its best figure and what
limits it. Release 1.1.1 signed the derivative off (run 40, release run 43), and release 1.2's
ECO build of it (run 45, release run 48). Its flops of eight path-state arrays take the names of
the sign-off command's reading of the RTL after synthesis, so the register-by-register comparison
pairs them and lists no retimed arrays ([doc/integration.rst](doc/integration.rst) gives the
naming rule).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns (850 MHz), 35 ps uncertainty | +47.0 ps, TNS 0 | run 52 |
| reg_clk | 2.352 ns (425 MHz), generated from core_clk | met in the same check | run 52 |
| hold at FF | 8 ps uncertainty | +2.2 ps | run 52 |
| hold at the input ports, FF, ideal input edge | passes without the BUFx4 driver | +3.2 ps (ECO stage report) | run 52 |
| scan shift | 5.0 ns (200 MHz) | +337.0 ps setup, +2.2 ps hold | run 52 |
| `scan_en` in shift, both edges | within 40% of the shift period | +1,468.0 ps setup at SS, +7.3 ps hold at FF | `make scan-enable`, run 52 |
| survivor selection, eight of sixteen in one cycle | no second cycle, no multicycle path | selection loop +88.3 ps, worst path through selection +57.3 ps (sign-off extraction); +66.7 and +32.3 ps at placement | `make paths` on run 52's layout |
| crossbar from eight banks | one cycle | +75.4 ps (sign-off extraction), +32.2 ps at placement | `make paths` on run 52's layout |
| decode latency, N = 512 | at most 1,900 cycles | 1,778 worst over the bench's runs, 1,765 in the workload run | run 52 |
| decode latency, N = 1,024 | at most 3,900 cycles | 3,696 worst over the bench's runs, 3,688 in the workload run | run 52 |
| placed cells | near 57,600, at most 100,000 | 52,124 synthesized, 58,579 final with 746 hold-repair cells | run 52 |
| outline | twice as wide as tall, 46% starting utilization, fixed from the first synthesis | 221.40 x 110.70 um (24,509 um2), 44.6% | run 52 |
| SLVT share | at most 28% of cells | 7.2% | `make targets`, run 52 |
| static IR drop | at most 3% per rail, 3 mW per SRAM | 1.78% VDD, 1.71% VSS (estimate) | run 52 |
| power, workload at TT | goal of release 1.3: at most 81.5 mW | 81.73 mW (estimate), missed, in the pending list | run 52 |
| cell area | goal of release 1.3: at most release 1.2's 9,777 um2 | 8,977 um2 | run 52 |
| hold-repair cells | goal of release 1.3: at most half of release 1.2's 7,060 | 746 (tree 640, routing 67, ECO stage 39) | `make targets`, run 52 |
| clock skew and insertion, core_clk registers | | 35.3 ps skew, 261 ps mean at SS; 23.6 ps, 147 ps at FF | `make targets`, run 52 |
| routing layers | signals M1 to M7, power M8 and M9 | routing check passed | run 52 |
| DRC and LVS | no error beyond a stock block's | passed (DRC on 56 of 276 windows, LVS by metal trace) | run 52 |
| coverage | 90% of lines and branches | 98.8% and 98.2% | run 52 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20; the survivors' claims are proved by `make proofs VARIANT=lienz_scd_l8`, last run on the RTL that release 1.3 leaves unchanged (release 1.2) | run 52 |
| scan chains | every chain shifts intact | 16 chains of 597 to 632 flops | `make scan-sim`, run 52 |
| reset | no control output unknown after reset | three four-state reset runs pass | `make reset-sim`, run 52 |
| hand-off views | agree with each other and with the layout | functional and shift models at three corners within 0.30 ps (setup, at `scan_en` in shift), 0.01 ps (hold), 0.71 ps (late) and 0.42 ps (early) of the layout's port timing | `make views`, run 52 |

## Speed grade: 950 MHz

![Speed grade, placement by unit](doc/floorplan_950.png)

This section gives release 1.4's layout of the grade, which revision B supersedes
([below](#speed-grade-revision-b-and-eco-2)).

`lienz_scd_950` is release 1.2's RTL (ECO 1 applied, ID 0x5CD0_0107) built at a core period of
1.052 ns (950.6 MHz) with `reg_clk` at 2.104 ns, in the release's outline, pins and port names,
so that a chip with a 950 MHz core domain can put it in the release macro's place. Every cycle
count is the release's, so a codeword decodes 10.5% sooner in time. Its design description is
[designs/lienz_scd_950.json](designs/lienz_scd_950.json), its configuration
[signoff/lienz_scd_950.toml](signoff/lienz_scd_950.toml) (locked limits
`signoff/lienz_scd_950.limits.toml`), and every make target takes it with
`VARIANT=lienz_scd_950`, building into `build/lienz_scd_950`. Synthesis reads ECO 1's patched copy
of the sources, the constraints take the core period from `CORE_PERIOD_PS`, which make sets for the
grade alone, its settings file is `flow/settings_lienz_scd_950.tcl`, and its pins come from a table
of the release's final layout. The testbench, its cases and the RTL are unchanged. The picture is
its final layout by unit (runs 58 and 59, which built the same final DEF): the release's floorplan, with the grade's own synthesis and
repair. The record is [runs/22_release_1_4.rst](runs/22_release_1_4.rst), and the plan's section
Speed grade derives the budgets.

![Speed grade, routed layout](doc/layout_950.png)

The grade closed with the flow's own repair and none of the plan's timing levers. At placement,
before any repair, 22 endpoints failed by up to 17.4 ps, all from a path bank's read port through
the crossbar and the PE arithmetic, and the clock tree stage's repair closed them.

| Target | Specification | Release `lienz_scd` (run 52) | Speed grade `lienz_scd_950` (run 59) |
|---|---|---|---|
| core_clk, setup at SS, 5% OCV | 1.176 ns, and 1.052 ns (950 MHz) for the grade, 35 ps uncertainty | +44.0 ps, TNS 0 | +43.2 ps, TNS 0 |
| reg_clk | 2.352 ns, and 2.104 ns for the grade | met | met |
| hold at FF | 8 ps uncertainty | +2.1 ps | +2.9 ps |
| hold at the input ports, FF, ideal input edge | positive | +3.4 ps | +3.3 ps |
| scan shift | 5.0 ns | +295.8 ps setup, +2.1 ps hold | +334.9 ps setup, +2.9 ps hold |
| `scan_en` in shift | 40% of the shift period | +1,819.1 ps setup, +5.5 ps hold | +1,659.3 ps setup, +15.1 ps hold |
| decode latency, N = 512 | at most 1,900 cycles | 1,778 cycles, 2,091 ns | 1,778 cycles, 1,870 ns |
| decode latency, N = 1,024 | at most 3,900 cycles | 3,696 cycles, 4,347 ns | 3,696 cycles, 3,888 ns |
| outline and pins | the release's | 210.06 x 105.03 um | the same outline, ports, pins and pin order (`[frozen]` passed) |
| cells | | 45,726 synthesized, 51,255 final | 47,054 synthesized, 54,770 final |
| SLVT share | at most 28% | 6.0% | 6.3% |
| hold-repair cells | at most 3,527 | 800 | 834 |
| static IR drop | at most 3% per rail, 3 mW per SRAM (3.36 mW at 950 MHz) | 1.78% VDD, 1.71% VSS | 1.99% VDD, 1.91% VSS (estimate) |
| power, workload at TT | goal at most 73.0 mW, and 83.0 mW for the grade | 72.97 mW | 82.09 mW (estimate) |
| cell area | goal at most 8,876 um2 | 7,995 um2 | 8,376 um2 |
| wire length | | 429,332 um | 460,245 um |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.8%, 98.2%; 26 of 30, 19 of 20 | 98.8%, 98.2%; 26 of 30, 19 of 20 |
| own scripts | scan shift, reset, floorplan, targets, views, `scan_en` | all passed | all passed; views in `build/lienz_scd_950/flow/views` |

The chip sees a faster `reg_clk` too: its AXI4-Lite master keeps 924 ps of the 2.104 ns cycle
against 1,172 ps at 425 MHz. The integration notes' section Speed grade gives what else differs
(timing models, workload power and supply current, IR drop at the M9 pins).

## Speed grade revision B and ECO 2

![Revision B, placement by unit with the spare clusters framed](doc/floorplan_950b.png)

Revision B of `lienz_scd_950` supersedes the grade's 1.4 layout. Its RTL, constraints, outline,
pins, clocks and goals are the grade's, and its base layers carry 605 spare cells in 46 clusters:
one INV, BUF, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, XOR2 and XNOR2, a tie cell and one or
two scan flops each, on a 7 by 5 grid below the bus corridor and around the register file, the
report queue, the sequencer and survivor selection, SLVT in the five clusters beside the selection
cone. A stage after global placement makes them, and the grade's flow stitches its scan chains
after it, so all 53 spare flops (47 on `core_clk`, 6 on `reg_clk`) are in a chain of their clock.
The picture is run 66's final layout by unit, with the clusters framed; run 69 built the same final
DEF.

![ECO 2, its spares and rerouted nets](doc/eco2.png)

ECO 2 (`lienz_scd_950_eco2`) is register map revision 2 made in metal alone on revision B: a sticky
`STATUS.rpt_held`, set while a finished result waits for the full report queue and cleared by
writing 1, and `REVISION` at 0x00C, which reads 1. `ID` stays 0x5CD0_0107. Its RTL and testbench
changes are patches in [eco/](eco/README.rst) after ECO 1's, and the layout change is a scripted
stage that puts the three new registers on spare flops and the new logic on 24 spare gates,
reconnects them, and routes only the 59 nets it touches while every other net is held. The
picture frames the 27 spares in red and draws the rerouted nets. The record is
[runs/23_release_1_5.rst](runs/23_release_1_5.rst), and the plan's section Spare cells and ECO 2
gives the design.

| Target | Specification | Revision B (runs 69 and 70) | ECO 2 (runs 69 and 71) |
|---|---|---|---|
| core_clk, setup at SS, 5% OCV | 1.052 ns (950 MHz), 35 ps uncertainty | +47.9 ps, TNS 0 | +47.9 ps, TNS 0 |
| reg_clk | 2.104 ns | met | met |
| hold at FF | 8 ps uncertainty | +1.4 ps | +1.5 ps |
| paths through ECO 2's spares | | | +456.9 ps setup at SS, +18.0 ps hold at FF; into the `reg_clk` read data +562.4 and +27.3 ps; none from `rpt_ready` |
| change against revision B | metal only: no cell added, removed, moved or resized, M8 and M9 kept | | 0 added, removed, moved or resized; base layers, clock tree, ports, pins and outline kept (`[frozen]`); 59 nets rerouted; 13 masks (M1 to M7, V1 to V6) |
| spare cells | about 1% of cells, at most 2% of cell area | 605 cells (1.10%), 76.4 um2 (0.91%), 46 clusters | 27 in use |
| outline and pins | the release's | kept (`[frozen]` against the release) | kept |
| SLVT share | at most 28% | 6.4% | 6.4% |
| hold-repair cells | at most 3,527 | 832 | 832 |
| power, workload at TT | at most 83.0 mW | 81.96 mW (estimate) | 81.96 mW (estimate) |
| cell area | at most 8,876 um2 | 8,369 um2 | 8,369 um2 |
| static IR drop | at most 3% per rail | 1.99% VDD, 1.91% VSS (estimate) | 1.99%, 1.91% (estimate) |
| decode latency | at most 1,900 and 3,900 cycles | 1,778 and 3,696 | 1,778 and 3,696 |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.8%, 98.2%; 26 of 30, 19 of 20 | 98.8%, 98.2%; 26 of 30, 19 of 20 |
| own scripts | scan shift, reset, floorplan, targets, views, `scan_en`, ECO paths | all passed | all passed |

![Revision B, routed layout](doc/layout_950b.png)

## Release 1.2: ECO 1, the list size in ID

Release 1.2 changes one register on both frozen layouts: `ID` bits 3:0 read the list size, so
software can tell `lienz_scd` (0x5CD0_0107) from `lienz_scd_l8` (0x5CD0_0108), where releases
1.0 to 1.1.1 read 0x5CD0_0100 in both ([doc/interface.rst](doc/interface.rst)). It is a
functional ECO: the RTL and testbench changes are patches in [eco/](eco/README.rst) that make
applies to a copy, the layout change is a scripted stage on a copy of each release's final
database, and the releases' own RTL and constraints are unchanged. Each ECO is a variant of its
own, `lienz_scd_eco1` and `lienz_scd_l8_eco1`, with its build folder, design description and
sign-off configuration, whose `[frozen]` table and goals hold the layout to its patch. In both
macros the patch is one OR2 gate for each changed read-data flop (three in `lienz_scd`, one in
`lienz_scd_l8`), taking the old read data and the layout's own decode of the ID address. The
record of release 1.2 is [runs/20_release_1_2.rst](runs/20_release_1_2.rst).

Release 1.3 applies the same ECO to its new layouts. In `make signoff` of run 52 both ECO builds
ended in SIGNOFF PASS with 30 checks passed, and every own script passed on them, `make
eco-paths` among them. The figures are run 52's.

| Target | Specification | `lienz_scd_eco1` | `lienz_scd_l8_eco1` |
|---|---|---|---|
| `ID` | list size in bits 3:0 | 0x5CD0_0107 in every `ID` read of the bench's eleven runs, RTL and netlists | 0x5CD0_0108, likewise |
| change against the release | `[frozen]`: ports, pins, pin order, outline, clock tree, placement kept | 3 cells added, 0 removed, resized or moved, 7 nets rerouted | 1 cell added, 0 removed, resized or moved, 5 nets rerouted |
| core_clk, setup at SS, 5% OCV | 1.176 ns (850 MHz) | +44.5 ps | +47.0 ps |
| hold at FF | 8 ps uncertainty | +2.2 ps | +2.2 ps |
| paths through the new gates | | +719.3 ps setup at SS, +61.6 ps hold at FF (`make eco-paths`) | +742.4 ps and +50.9 ps |
| scan shift and `scan_en` | 5.0 ns, 40% budget | +295.8 ps setup, +2.2 ps hold; `scan_en` +1,820.1 ps and +3.7 ps | +337.0 ps, +2.2 ps; `scan_en` +1,468.0 ps and +7.3 ps |
| static IR drop | at most 3% per rail | 1.78% (estimate) | 1.78% (estimate) |
| power, workload at TT | | 72.97 mW (estimate) | 81.73 mW (estimate) |
| equivalence | to the patched synthesis and the patched RTL | `equiv` and `rtl` passed | `equiv` and `rtl` passed |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.8% and 98.2%; 26 of 30, 19 of 20 | 98.8% and 98.2%; 27 of 30, 19 of 20 |
| own scripts | scan shift, reset, floorplan, targets, views | all passed; views in `build/lienz_scd_eco1/flow/views` | all passed; views in `build/lienz_scd_l8_eco1/flow/views` |

The derivative's ECO build carries the same layout as the derivative with one gate more, and its
configuration holds no power goal, so it passes where the derivative is open.

Chip integration takes the views from the ECO builds: `make views VARIANT=lienz_scd_eco1`
and `make views VARIANT=lienz_scd_l8_eco1` write the LEF, netlist, Liberty models, SPEF and SDC
beside each ECO's GDS in `build/lienz_scd_eco1/flow` and `build/lienz_scd_l8_eco1/flow`. Pins and
outline are those of the releases, and the view check holds each model to its own layout. From
release 1.3 the netlist uses RVT cells too, so a chip timer needs the kit's LVT, RVT and SLVT
libraries ([doc/integration.rst](doc/integration.rst)).

CI runs the ECOs' patched benches on their patched RTL and the patch script's own cases. It
leaves the ECO layouts to `make signoff`, which builds them from the releases' databases, and with
them the ECOs' mutants, coverage, equivalence and own scripts.

## Releases

Release 1.5 is commit `5e47655`. It gives the speed grade `lienz_scd_950` a revision B whose base
layers carry 605 spare cells, and makes ECO 2 on it in metal alone; the release, the derivative and
both ECO 1 builds keep their RTL, settings, stage order and layouts. `make signoff` of all six
builds in a new clone at `7dddadd`, one at a time (run 69), built every frozen build's synthesized
netlist and final DEF with run 52's checksums, signed off the release, both ECO 1 builds and ECO 2,
and left the derivative open on its power goal as before; revision B's sign-off command stopped
there at its `[frozen]` check, which ran ahead of the release's build, and its release run (run 70)
then passed every check. The release runs of revision B and ECO 2 at `7dddadd` (runs 70 and 71)
passed with every kept fault caught. `5e47655` changes only records, documents and the rows of `runs/signoff.csv`
that run 69 renewed. The record is [runs/23_release_1_5.rst](runs/23_release_1_5.rst). What 1.5
changed:

- Revision B of `lienz_scd_950`: a stage after global placement (`flow/spare_cells.tcl`) makes 46
  clusters of spare gates, tie cells and scan flops, and the grade stitches its scan chains after
  it, with port buffers at the chain ends and the scan inputs. Its RTL, constraints, outline, pins,
  clocks and goals are the grade's, and the other builds keep their stage order.
- `make targets` counts the spares apart, the floorplan check holds their grid, size, keep-outs
  and chains (kept fault `spare_off_chain`), and the floorplan picture frames them.
- ECO 2, `lienz_scd_950_eco2`: register map revision 2 (`STATUS.rpt_held`, `REVISION`) by the
  patches in `eco/eco2` after ECO 1's and a metal-only stage (`flow/metal_eco.mk`) that maps the
  new logic onto spares and reroutes only the nets it touches, with a `[frozen]` table against
  revision B, goals of no added, removed or resized cell, and `make eco-paths` through the used
  spares.
- The model, the interface document's register map and revision table and the integration notes
  take register map revision 2, and CI runs ECO 2's bench.

Release 1.4 is commit `4a420f9`. It adds the 950 MHz speed grade `lienz_scd_950` beside the
frozen builds, whose RTL, settings, outlines, pins and layouts it leaves as they were: `make
signoff` of all five variants in a new clone at `e7399f5` (run 59) built every frozen build's
synthesized netlist and final DEF with the same checksums as release 1.3 and signed off the
release, both ECOs and the grade, with the derivative open on its power goal as before. The
grade's release run at `e7399f5` (run 60) passed with every kept fault caught. Later commits change documents and
records. The record is [runs/22_release_1_4.rst](runs/22_release_1_4.rst). What 1.4 changed:

- The variant `lienz_scd_950`: ECO 1's patched sources built at 1.052 ns, its design description,
  settings file, sign-off configuration with the locked limits, a `[frozen]` table against the
  release's final layout, and its kept faults. The grade's RTL is ECO 1's without change.
- The SDC takes the core period from `CORE_PERIOD_PS`, which make sets for each variant (1176 ps
  but for the grade), and a variant's settings file is read after the shared settings.
- A variant may place its pins from a table of another layout (`flow/pins_lienz_scd.txt`, written
  by `scripts/pin_table.py`), which the grade does with the release's pins.
- `make signoff` signs off five variants, the grade right after the release, and CI runs the
  grade's bench, placement and floorplan check.
- `scripts/analysis/path_classes.tcl` classes setup endpoints by path at placement or global
  route and takes the worst path of each class apart.

Release 1.3 is commit `0ad16bb`. Its RTL, testbench, constraints, outlines, floorplans and pins are
release 1.2's, and the synthesis settings, layout scripts and sign-off configurations are those
of `ef94b99`, where `make signoff` of all four variants in a new clone (run 52) signed off the
release and both ECOs and left the derivative open on its power goal. The release runs at
`3884452`, whose only change to the sources of the sign-off is the kept SLVT fault's list of files,
passed on the release and both ECOs and failed on the derivative's power goal alone, with every kept
fault caught (runs 53 to 56). Later
commits change documents and records. The record is
[runs/21_release_1_3.rst](runs/21_release_1_3.rst). What 1.3 changed, with the same RTL:

- Synthesis gives each enable one clock gate (642 in place of 1,311 on the release) and gates
  register sets of two and three bits too. Clock gates stay at `ICGx1` to `ICGx3`.
- Hold is repaired to one margin of 3 ps over the specification's uncertainty, in every repair,
  only at ends under it, and hold repair alone may use the kit's `HB` delay cells. The hold-repair
  cells fell from 7,055 to 800 on the release and from 7,060 to 746 on the derivative.
- `reg_clk`'s tree is balanced at its root to `core_clk`'s mean arrival, which removed most hold
  repair on the paths from the configuration registers into the core.
- The clock tree is built to a slew of about 65 ps at SS with `BUFx4` and `BUFx8`.
- The layout, the views and every timing script read the RVT libraries, and repair recovers power
  after the repair on global routes. Input port buffers are held at their pins through placement.
- Goals on workload power (at most 73.0 and 81.5 mW) and cell area (at most release 1.2's) stand
  in each macro's sign-off configuration, and `make targets` counts the hold-repair cells by stage
  against half of release 1.2's count.

Release 1.2 is commit `35de0e6`. It adds ECO 1 of both macros beside the frozen releases, whose
RTL, testbench, constraints and layout scripts it leaves unchanged. `make signoff` in a new clone
(run 45) signed off all four variants, the ECOs at `94a2252`; `33cea7a` and `169cac4` mend the
ECO's path report, which then passed on the same layouts, and the release runs on both ECO builds
at `169cac4` (runs 47 and 48) caught every kept fault. Later commits change the mutant proofs'
path matching and proof lists, documents and records. What 1.2 changed:

- `ID` bits 3:0 read the list size (0x5CD0_0107, 0x5CD0_0108), by the patches in `eco/eco1` and a
  scripted ECO stage on each release's routed database: one OR2 gate per changed read-data flop.
- The variants `lienz_scd_eco1` and `lienz_scd_l8_eco1`, their sign-off configurations with the
  locked limits, `[frozen]` tables and goals, and their kept faults.
- `make signoff` without a variant signs off all four; `make eco-paths`, `make eco-source` and
  `make eco-patch-test` are new.
- The model returns each register-map revision's `ID`, and the interface specification and
  integration notes give both values.

Release 1.1.1 is commit `61128c2`. Its RTL, constraints, flow, testbench and sign-off
configurations are those of `6fce279`, where `make signoff` from an empty build folder signed off
the release `lienz_scd` (run 41) and the release run on that build caught all seven kept faults
(run 42). The derivative was signed off by `make signoff VARIANT=lienz_scd_l8` at `7ecf60e` (run
40), whose sources `6fce279` leaves unchanged, and its release run at `61128c2` caught all seven
kept faults (run 43). `61128c2` adds only the derivative's pictures and a fix to the picture
script, and later commits change documents and records. What 1.1.1 changed:

- The shift mode times `scan_en` from the core chains' 40% budget instead of holding it at 1, and
  the post-route ECO stage repairs its hold. Both layouts change at the ECO stage only: the
  release gains two hold cells, so its final DEF is no longer release 1.0.1's.
- The ECO stage puts a buffer at the pin of `scan_en` where its tree starts more than 20 um away,
  which the derivative needed for its shift models to agree with its layout.
- The derivative's path-state array flops take the sign-off reading's names after synthesis, so
  its register-by-register comparison lists no retimed arrays. This re-placed the derivative.
- Reset crossings are listed in shift too, and `make scan-enable` reports `scan_en`'s worst slacks.

Release 1.1 adds the list-size-8 derivative beside release 1.0.1. Its sources are those of commit
`d7d9495`: `make signoff VARIANT=lienz_scd_l8` built and signed off the derivative at `61c128b`
(run 35), whose RTL, constraints and layout scripts `d7d9495` leaves unchanged, and the release
run at `d7d9495` (run 36) failed only on the two kept faults of the view check, which failed on
the derivative then. For the release `lienz_scd`, `make signoff` from a new clone at `a34abd3`
(run 34) ended in SIGNOFF PASS with every own script passing and the same final DEF as release
1.0.1. What 1.1 changed:

- A define, `SCD_LIST_SIZE`, sets the list size. Without it the release's synthesized netlist is
  the same byte for byte.
- `VARIANT` selects the configuration, design description, flow settings, cases and build folder
  of either macro, and every own check and kept fault follows it.
- The case generator writes the derivative's cases into their own folder, and CI checks both.
- The mutant proofs take the list size from the variant.
- `make paths` reports the worst paths through survivor selection and the crossbar.

Release 1.0.1 is commit `f8fb619`. Its RTL, constraints, flow, testbench and sign-off
configuration are those of commit `57716b5`, which `make signoff` from a clean checkout (run 28)
and the release run on the same build (run 29) signed off. Later commits up to `f8fb619` change
only documents, run records, the mutant proofs and the pending list, and run 30 repeated the
release run at `12e9985` with the pending list as released. Since 1.0 it changes no
RTL, constraint or layout script, so the layout is that of release 1.0. What changed:

- The testbench holds every report to its exact transfer cycle by the plan's queueing rule, and
  drives `CNT_LEN_ERR` to saturation.
- The mutant proofs carry relations between the mutant and the original and invariants written
  as monitors, and three more claims are proved, the control survivor among them.
- `make views` adds Liberty models of the shift mode, and the view check compares five points of
  every table.
- `make floorplan-picture` draws the placement by unit.

Release 1.0 is commit `e7684f8`, with the layout and sources of commit `fc84db1` (runs 25 to 27).

`make views` builds its hand-off views from the database after the post-route ECO stage into
`build/flow/views`, and [doc/integration.rst](doc/integration.rst) tells chip integration how to
use them. In a new clone with an empty `HOME`, following this README alone, `make ci` took
6 minutes, `make signoff` 18 and `make views` under 2 (run 24). At release 1.0.1 `make signoff`
takes 24.5 minutes (run 28), and `make ci` took 8 minutes in a new clone at `57716b5`. With the
derivative's bench, placement, floorplan check, equivalence and early sign-off added, `.ci/run`
took 13.6 minutes in a new clone at `d7d9495` with an empty `HOME`, and `make signoff
VARIANT=lienz_scd_l8` took about 32 minutes (run 35). At release 1.1.1 `make signoff` took 27
minutes for the release (run 39) and 24 for the derivative (run 40), and `.ci/run` passed in a new
clone at `54f1866` with an empty `HOME` in 13.2 minutes. At release 1.2 `make signoff` of all four
variants took 123 minutes in a new clone (run 45), and `.ci/run`, with the ECOs' benches and the
patch script's cases added, passed in a new clone at `c907194` with an empty `HOME` in 15.7
minutes. At release 1.3 `make signoff` of all four variants took 102 minutes in a new clone (run
52), and `.ci/run` passed in a new clone at `3884452` with an empty `HOME` in 20.0 minutes, beside
a release run on the same machine. At release 1.4 `make signoff` of all five variants took 146
minutes in a new clone (run 59), and `.ci/run`, with the speed grade's bench, placement and
floorplan check added, passed in a new clone at `81531c4` with an empty `HOME` in 24.3 minutes,
beside the grade's release run. At release 1.5 `make signoff` of the six builds one at a time
and the two release runs took 320 minutes in a new clone (runs 69 to 71), and `.ci/run` passed
in a new clone at `7dddadd` with an empty `HOME` in 23.4 minutes, beside ECO 2's release run.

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
| `rtl/` | the RTL, one module per file; SRAMs and reset synchronizers behind wrappers. Synthesis infers the clock gates, and the `scd_clock_gate` wrapper, listed in the design descriptions, is instantiated nowhere |
| `sim/` | simulation models of the two SRAMs and the clock-gate cell, written from their pins |
| `model/` | the bit-exact reference model, its encoder chain and the TS 38.212 tables |
| `tb/` | the self-checking top-level testbench |
| `tests/` | `cases/`, the bench's vectors made by `tests/gen_cases.py`; `unit/`, the unit benches; `faults/`, the kept faults of the own checks; `proofs/`, the proofs of surviving mutants |
| `constraints/` | the SDC of both modes, with the core period of the variant |
| `flow/` | the layout scripts, one per stage, and `flow.mk` |
| `scripts/` | the ROM generator, the floorplan and scan target check, the view check, the pin table and the analysis scripts |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `tools/` | everything that names the tools we run today |

## Building and testing

The project needs the sign-off command `signoff` on the `PATH`, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3 with NumPy, Verilator, Yosys and ABC, and the
tools listed in [tools/README.rst](tools/README.rst). Results go to `build/`, which may be a plain
folder or a link to a larger disk. `make signoff` of all four variants filled 19 GB of disk there
in run 45 (6 GB of it for one macro), the grade adds about as much as a macro, and `make signoff`
runs its sign-off runs one at a time: two side by side
ran out of the machine's 47 GB of memory. The test command, which CI runs, is

    make ci

It runs the model's own tests, checks the committed cases and ROMs against their generators, runs
the unit benches, the ECO patch script's cases and the sign-off command on the sources (lock,
design, bench, mutants and coverage), builds the layout through detailed placement, checks it
against the floorplan and scan targets, proves the placed netlist equal to the RTL and runs the
early sign-off on the placed design. For the derivative it then runs the bench, placement, the
floorplan check, equivalence and the early sign-off, for both ECOs the patched bench on the
patched RTL, and for the speed grade its bench, placement at 1.052 ns and the floorplan check. The
grade's early sign-off, equivalence, mutants and coverage run in `make signoff` only, to keep CI
near 20 minutes. Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make eco`, `make gds` | the layout to that stage, in `build/flow`; `eco` is the post-route repair on extracted wires |
| `VARIANT=lienz_scd_l8` on any target | the same for the list-size-8 derivative, in `build/lienz_scd_l8` |
| `VARIANT=lienz_scd_950` on any target | the same for the 950 MHz speed grade, in `build/lienz_scd_950`, from ECO 1's patched sources (`make eco-source`) |
| `VARIANT=lienz_scd_eco1`, `VARIANT=lienz_scd_l8_eco1` | ECO 1 of either macro in `build/lienz_scd_eco1` or `build/lienz_scd_l8_eco1`; `make gds` builds the release first, then the patched copy (`make eco-source`), its synthesis, the patch and the ECO stage |
| `make eco-paths` | an ECO's worst setup at SS and hold at FF through its new gates, with the sign-off extraction |
| `make eco-patch-test` | small netlist cases of the ECO patch script |
| `make paths` | the worst paths through survivor selection and the crossbar, at placement and on the final layout with the sign-off extraction |
| `make views` | the hand-off views: abstract LEF, routed netlist, Liberty models of both modes and SPEF for each corner, SDC of both modes, beside the GDS |
| `make floorplan-picture` | the placement picture by unit, `doc/floorplan.png` |
| `make signoff` | for each of the five variants in turn (the release, the speed grade, the derivative, then both ECOs): every stage to GDS from an emptied flow folder, the whole sign-off run, and the project's own scripts, the view check, the `scan_en` report and an ECO's path report included; `VARIANT=...` signs off one |
| `make unit` | the unit benches of the list decoder, the front end and the control units |
| `make proofs` | the sequential proofs that surviving mutants change no output |
| `make reset-sim` | the four-state reset simulation of the whole block |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist |
| `make scan-enable` | the worst setup at SS and hold at FF of `scan_en` in shift on the final layout, with the sign-off extraction |

`build/` is where every result goes; nothing in it is committed. The level is flat, so there is
no flat-timing script across a hierarchy.
