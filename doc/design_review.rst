=======================
Lienz-SCD design review
=======================

The plan was reviewed before design work against the block's requirements.
Every finding was shown with a concrete failing case, and the plan was changed
as stated. Rows 1 to 9 come from the first review. Rows 10 to 15 were found
later by a second reading of the plan, rows 16 to 24 by reading the
signed-off layout and testbench again before hand-off, and rows 25 to 33 by
reading release 1.0 as verification and integration leads would. Rows 34 to 38
come from a review of the list-size-8 derivative's plan before work on it, and
rows 39 to 42 from reading release 1.1 and its open items. Rows 43 to 48 come
from a review of ECO 1's plan, patches, configurations and scripts, with a trial
run of its flow, and rows 49 to 57 from the analysis of release 1.2. Rows 58 to
62 come from a review of the 950 MHz speed grade's plan before work on it. The
last column names the testbench run or flow run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Back-to-back codewords wait for the decoder. Candidate 2's last beat
       lands in the idle buffer at about cycle 127 while candidate 1 decodes
       until about 1,950, so candidate 2 is reported about 3,700 cycles after
       its own last soft bit (limit 1,900). A second stage behind a first stage
       misses 3,900 the same way.
     - serious
     - The beat carrying ``llr_last`` is accepted only when the decoder is
       idle and the other buffer is not waiting. Earlier beats still fill the
       idle buffer, and the next frozen mask is built while the current
       codeword decodes.
     - workload
   * - 2
     - Clone semantics. If a clone copies both the partial-sum flop slots and
       ``ps_ptr``, a rank-order swap of paths A and B makes B read A's stage 2
       partial sums. A model of this differed from plain SCL in 18 of 18
       random decodes.
     - serious
     - Partial-sum slots are reached only through ``ps_ptr`` and never copied.
       Pointers, stage 0 to 2 LLRs, metric and last bit are copied on the
       selection edge, CRC state and payload one cycle later.
     - lazy-copy check, n = 5 to 10 and L = 4 to 8
   * - 3
     - Clock-gated flops miss the synchronous reset. During reset a gate's
       enable and test enable are 0, so the gated group (for example the
       report queue's valid bits) keeps its power-up value and ``rpt_valid``
       is unknown or 1 after reset.
     - serious
     - Synthesis infers every clock gate and builds its enable from the
       next-state function of its registers, which holds the synchronized
       reset, so the gate opens while the reset is active. The
       ``scd_clock_gate`` wrapper, which ORs the reset into the enable, is
       instantiated nowhere.
     - sign-off rtl (each final netlist against the RTL, clock gates proved
       as enables) and gatesim (every bench run, the reset runs included, on
       the synthesized and final netlists from random and all-ones starts) in
       runs 69 to 71; ``make equiv`` on the placed netlist. The four-state
       reset simulation runs the RTL, which has no gates.
   * - 4
     - Ports accept transfers during the reset synchronizer's two edges. An AR
       taken at edge 2 after ``reg_rst_n`` falls gets no R beat, because the
       logic resets at edge 3, and the master hangs. Up to three LLR beats are
       accepted and dropped.
     - moderate
     - The first fix gated ready and valid from the raw pin, which row 12
       replaced. The specification now states that transfers taken before the
       synchronized reset are discarded, and that the AXI master is reset with
       the register domain.
     - reset_core, reset_reg
   * - 5
     - Events between ``core_clk`` and ``reg_clk`` are lost or doubled. A
       one-cycle core event on an even edge is never sampled by the register
       domain, and a one-cycle register strobe is seen on two core edges.
     - moderate
     - Levels cross as they are. Register strobes cross as toggles that the
       core edge-detects, and there are no core-to-register events. Each
       crossing is tested with both phases.
     - regs, and reset_core, reset_reg and reset_both in each cycle of a
       transfer between the clocks
   * - 6
     - The survivor loop does not fit in LVT. With SS tables, fan-out and a
       15-input rank count (about 430 ps), the cone is about 1,106 ps, or
       1,161 ps with OCV, against 1,116 ps available.
     - serious
     - The compare, count and select cone is SLVT (about 950 ps, about 13% of
       the cells against 28%). The one-hot selection is registered, and CRC
       state and payload follow one cycle later. The slot registers have no
       reset in their data path, and ``scd_crc`` sits beside the selector.
     - placement timing run
   * - 7
     - The CRC and payload estimate was too low. At L = 8 with 164 bits of
       state a path, each bit needs a scan flop and an 8:1 copy mux, at least
       7,900 cells against the 3k planned.
     - moderate
     - Payload registers are sized to the largest SCI payload (64 bits). The
       estimate is 5k to 8k cells, and the total about 55k at L = 8.
     - placement timing run, with the cell count and the choice of
       ``LIST_SIZE``
   * - 8
     - The channel buffer has no write mask. Rate recovery needs a
       read-modify-write per row, 16 single-port cycles a beat in the second
       stage, and presets written after the last beat would take about 100
       cycles at N = 512 and E = 300.
     - moderate
     - Read-modify-write, a skid buffer of at most two beats, presets written
       before the first beat, and the rate-recovery tail as its own line of
       the cycle budget.
     - extremes
   * - 9
     - Two-high bank stacks are 67.2 um plus a gap in a core of about 100 um,
       which leaves a few um at L = 8 and no room at L = 6.
     - minor
     - Stacks sit flush with the south edge or against the north corridor,
       control runs under the PE region, and a one-high row is considered
       below L = 8.
     - placement timing run at the chosen ``LIST_SIZE``
   * - 10
     - A chained second stage can deadlock against the prefetched next
       candidate. A second-stage codeword that waits in one buffer for its
       candidate's parameters, while the next first stage holds the other
       buffer and waits for the decoder, stops both.
     - serious
     - Buffers are decoded in arrival order, and the derived parameters are
       stored per candidate when its first stage is reported. A second stage
       without valid parameters at its first beat is drained and dropped.
     - workload, drops
   * - 11
     - The polar input-bit interleaver was missing from the plan. Both stages
       are sent with I_IL = 1 (TS 38.212 clauses 8.3.3 and 8.4.3 refer to
       clause 7.3.3), so a decoder without it places the c bits wrongly and
       fails CRC.
     - serious
     - Added for both stages in the specification, the model and the RTL.
       Code construction gives each information leaf its position Pi(k) in c.
     - random, workload
   * - 12
     - Gating handshakes from the raw reset pin sends asynchronous edges into
       running neighbours. A ready or valid output that falls between clock
       edges can leave the neighbour's flops metastable.
     - serious
     - Ready and valid outputs come from flops reset by the synchronized
       reset, and ``bus_out_valid`` is never reset. Transfers taken before the
       synchronized reset are discarded by specification.
     - reset_core, reset_reg, four-state reset simulation
   * - 13
     - Live configuration could change between the units that process one
       codeword. A pool write between rate recovery's use of E1 and the
       sequencer's field extraction gives the codeword a mix of two
       configurations.
     - moderate
     - Shadow registers with a commit that loads the active set on one edge,
       and configuration captured at each codeword's first beat.
     - regs
   * - 14
     - Skew between the ``core_clk`` and ``reg_clk`` ports is not in the
       timing. The crossings are timed as synchronous, so port skew directly
       eats the setup and hold margin of every path between the clocks.
     - moderate
     - A 25 ps integration requirement on the port skew, added to the
       inter-clock uncertainty in the SDC.
     - placement timing run
   * - 15
     - Toggle crossings make false events when one domain is reset alone. A
       register reset returns the clear toggle to 0 while the core's copy
       holds 1, and the core clears its counters.
     - moderate
     - The core's copy follows the toggle while either reset is active, and
       both resets last at least 8 core cycles.
     - reset_core, reset_reg, reset_both
   * - 16
     - The locked limits had no outline. A netlist change after RTL freeze
       could move the die without any check failing.
     - moderate
     - The outline joined the locked goals as a die area of 22,062.0 to
       22,063.2 um2.
     - goals check of every sign-off run
   * - 17
     - The floorplan derived the die from the synthesized area on every run.
       One more percent of cell area from an RTL fix gives a taller die and new
       pin and macro positions.
     - moderate
     - Die and core are fixed numbers in the flow settings, derived once in
       the plan, section Floorplan, and the floorplan stage prints the start
       utilization it gets. The floorplan check fails on any other outline
       and was seen failing on a DEF with a 212.22 x 106.11 um die.
     - ``make check-floorplan``, runs 22 and 25
   * - 18
     - The flow ended at detailed routing, so the last misses had no scripted
       repair on extracted wires, and hold at FF stood at +5.8 ps.
     - moderate
     - A post-route ECO stage (``flow/eco.tcl``) repairs slew, capacitance,
       fanout, setup and hold on extracted wires in both modes at both
       corners and reroutes only the touched nets. ``make signoff`` and
       ``make views`` go through it.
     - runs 20, 21 and 25
   * - 19
     - Hold at the input ports rested on the BUFx4 driver. With no driving
       cell, hold at FF on ``bus_in_data[71]`` read -2.7 ps, so a stronger or
       closer neighbour misses hold at chip level.
     - serious
     - The ECO stage also times func with no driving cell on any input and
       repairs hold there with the same 10 ps margin. The integration notes
       give the hold each input interface asks.
     - runs 20 and 25, ``make views``
   * - 20
     - Mutants passed at exactly the bar (26 of 30), and survivor 104 delayed
       a second-stage report by 13 cycles unseen, because only the limits
       bounded latency.
     - moderate
     - The plan gives the decode latency exactly, and the bench checks every
       report against it. New cases and tests caught survivors 99 and 104.
       The four survivors of the all-modules draw are claimed to change no
       output. One sequential proof closed (lane 7's index bit 3), and three
       ended undecided, so they stay open in the pending list.
     - every bench run, ``make proofs`` (1 of 4 proved)
   * - 21
     - Three meetings were untested: a second stage sent before its first
       stage's report, counter saturation, and a counter event on the edge of
       a clear. Saturation cannot be reached by a short test.
     - moderate
     - Each has its outcome in the interface specification. A counter preset
       (a full-word write to a ``CNT_*`` register, RTL ``10a3d41``) reaches
       saturation without shortening the counters, and the bench has a
       directed test of each meeting.
     - drops, regs
   * - 22
     - Resets were asserted at one random point of the traffic, so a reset in
       a given cycle of a crossing between the clocks was never seen.
     - moderate
     - A run steps the assertion, and separately the release, of each reset
       alone and both together through every core cycle of a commit, a clear,
       a counter read and a configuration capture, and checks the outcome the
       specification gives.
     - reset_steps
   * - 23
     - The README showed the layout of run 11, and the records did not keep
       the final congestion and worst paths.
     - minor
     - The README shows the layout that the closing ``make signoff`` built,
       and its record keeps the congestion report and the worst paths.
     - 25
   * - 24
     - The unit benches under ``tests/unit`` were run by nothing, so a unit
       change could break them unseen.
     - minor
     - ``make unit`` runs the core, front and control unit benches and fails
       if any fails or lacks its pass line, and ``make ci`` runs it.
     - ``make unit``, ``make ci``
   * - 25
     - Three survivors of the all-modules draw had only undecided proofs, and
       the draw passed at exactly its bar, so one more survivor in a later draw
       fails the block.
     - serious
     - Split proofs with a relation between the mutant's register and the
       original's (XOR a phase, compared only under a condition). Column bit
       19 of the CRC and the divider's overflow flag are proved to change no
       output. Bank 1's write enable stuck at 1 stays undecided and is listed
       in the pending list with its bounded depth.
     - ``make proofs``
   * - 26
     - Control survivor 100 (``leaf_low_limit`` loaded on the inverted
       ``leaf_start``) was only argued. Its argument rests on
       ``buf_low_limit`` of the streamed buffer never being written during
       its leaf stream.
     - moderate
     - Stimuli from the ports (early and late ``llr_last``, a codeword into
       the other buffer during a decode, ``rpt_ready`` held low, early second
       stages, drops) never broke that ordering, because two sequencer records
       hold both buffers until the report push. A scratch copy with four
       records did break it, and the mutant then failed the bench. A split
       proof at the top shows that the mutant changes no output.
     - ``make proofs``, tb/README.rst
   * - 27
     - A length-error counter that wraps to 0 at 0xFFFF_FFFF passed the bench.
     - minor
     - A directed test presets ``CNT_LEN_ERR`` near the top, sends length
       errors and checks that it stops at 0xFFFF_FFFF while the other
       counters count on. Seen failing on an RTL copy whose counter wraps.
     - regs
   * - 28
     - A report whose last beat came within 64 cycles of the one before, or
       whose ``rpt_ready`` went low, was checked only against a range, so a
       delay of a few cycles there passed unseen.
     - moderate
     - The plan's decode latency gains the queueing rule, driven only by port
       events, and the bench holds every report to its exact transfer cycle.
       Seen failing on an RTL copy that takes a queued codeword one cycle
       late. The interleaver walk ahead of ``cc_ready`` is left out of the
       rule, and no run reaches it.
     - every bench run (746 reports exact in run 28)
   * - 29
     - Chip-level test-mode timing had no arcs for ``scan_in``, ``scan_out``
       and ``scan_en``, so chain hops between this block and its neighbours
       went untimed at 200 MHz.
     - serious
     - ``make views`` writes a shift-mode Liberty model at each corner, with
       ``scan_en``'s case lifted so that it has arcs, and the view check
       holds it to the layout's shift-mode timing. The integration notes say
       which model serves which chip mode and give the hold at every scan
       input.
     - ``make views``, run 28
   * - 30
     - The view check compared only the first point of each table, at 5 fF,
       so a model wrong at the load of a long chip-level wire passed.
     - moderate
     - Five points of every table (first, middle and last index, and both
       crossed corners) are compared, within 3.5 ps for setup and late
       clock-to-output and 0.8 ps for hold and early. A kept fault edits one
       value at the last load only and is caught.
     - ``make views``, release run 29
   * - 31
     - The README showed only the routed layout, in which the macros, the
       unit regions and the bus corridor could not be told apart.
     - minor
     - A placement picture by unit with the macros labelled and the pins by
       interface, made by ``make floorplan-picture``.
     - run 28
   * - 32
     - The README gave the workload run's decode latency as the bench's,
       while the goals judge the worst over all runs, and a run record named
       a folder of the build machine.
     - minor
     - Both figures are given and named, and the record says what the clone
       was.
     - run 28
   * - 33
     - ``scan_en`` is held by case analysis in both modes, so its switch
       between shift and capture is timed by nothing inside the block.
     - minor
     - No repair inside the block. The shift models carry its arcs, and the
       integration notes give its setup and hold at the pin for chip timing.
       Superseded by row 42, which times it.
     - ``make views``, run 28
   * - 34
     - List size 8 had no route into the bench, synthesis or equivalence. The
       locked testbench instantiates ``lienz_scd`` with no parameter and the
       RTL default is 7, so with only the case folder changed the bench runs
       seven paths against eight-path cases, and the ``drops`` run fails on
       candidate 1 (metric 345 against 296).
     - serious
     - The define ``SCD_LIST_SIZE``, set by the derivative's own design
       description for design and bench, selects the list size, and the
       default stays 7. The release's synthesized netlist is byte for byte
       the same before and after the edit, and the release's sign-off is
       repeated.
     - derivative bench (runs 33 and 35), equivalence of the derivative's
       placed netlist, release ``make signoff`` (run 34)
   * - 35
     - The derivative's outline had no home. The flow settings and the
       floorplan check held the release's 210.06 x 105.03 um, at which the
       derivative starts at 50.4% utilization, and the plan's estimate gave
       an aspect of 1.97.
     - serious
     - A settings file for each variant, chosen by ``VARIANT``. The floorplan
       check keeps a fixed table of both outlines and bank groups. The
       derivative's outline, 221.40 x 110.70 um, comes from its own first
       synthesis.
     - ``make check-floorplan`` on both variants, seen failing on the other
       variant's DEF (run 31)
   * - 36
     - The own checks and kept faults would run on the release. The reset
       simulation read the release's design description and cases, the bank
       fault moved bank 3 to a fixed x that bank 7 takes at L = 8, and the
       targets script read the release's database.
     - moderate
     - Every own check and kept fault takes its configuration and build folder
       from ``VARIANT``, and the bank fault takes its target column from the
       placed DEF.
     - derivative release run (run 36)
   * - 37
     - The mutant proofs were fixed at seven paths, with the list size set in
       the proof script and monitors of seven paths and 14-bit fields.
     - moderate
     - The proofs take the list size from the variant's design description,
       and the monitors derive their widths from it.
     - ``make proofs VARIANT=lienz_scd_l8``, all five claims proved
   * - 38
     - The case generator wrote over the release's cases at L = 8, and the
       cases check never compared a derivative folder.
     - moderate
     - The generator takes the list size and an output folder, refuses a
       list size other than 7 in the release's folder, and the check runs on
       both folders in CI.
     - ``make cases-check`` in CI, seen failing on a stale derivative case
   * - 39
     - The derivative's register-by-register comparison with the RTL listed
       eight path-state arrays as retimed, so 1,849 registers behind them
       rested on random cycles in which they never changed. Synthesis names
       an array's flop by element (``llr1[7][0][5]``), the sign-off reading
       by memory word and bit (``llr1[7][12]``) or by a count over the whole
       array (``ps_ptr[190]``); the check pairs them at seven paths and pairs
       none at eight, with or without the define.
     - serious
     - The derivative's netlist takes the reading's names right after
       synthesis, by a script that renames each array's flops from its
       declaration and fails unless it renames them all. The entry is gone.
       The release's netlist stays as synthesis writes it.
     - run 38 (the check passes on renamed flops, fails without the entry
       and without the define), derivative ``make signoff`` (run 40)
   * - 40
     - The derivative's shift models read the setup of ``scan_en`` up to
       4.7 ps short of the layout's. Taken apart at the three worst clock
       gates and the worst scan flop, clock arrival, check value, derates and
       reconvergence credit agree; the model keeps the delay of the 93 um
       wire from the pin to the first stage of the tree at its value for an
       ideal edge (10.3 ps, against 13.9 ps at a 40 ps input transition).
     - moderate
     - The post-route ECO stage puts a buffer at the pin of ``scan_en`` when
       a load of the port lies more than 20 um away. The derivative's model
       then agrees with its layout at ``scan_en`` to 0.02 ps, and the added
       5 ps in the integration notes is gone.
     - run 37, view check in derivative ``make signoff`` (run 40)
   * - 41
     - The derivative's release run could not judge the two kept faults of
       the view check, because that check failed on the clean copy.
     - moderate
     - Closed with finding 40.
     - derivative release run (run 43)
   * - 42
     - The shift mode held ``scan_en`` at 1 by case analysis, so nothing
       inside either block timed its switch between shift and capture (row
       33). Timed, it missed hold at FF by 11.6 ps (release) and 6.3 ps
       (derivative) at the register-domain reset synchronizer next to the
       pin.
     - serious
     - The shift constraints leave ``scan_en`` free with the core chains'
       40% budget, and the post-route ECO stage repairs its hold. Reset
       crossings are listed in shift too, where the synchronizers'
       functional inputs are now live. ``make scan-enable`` reports its worst
       setup and hold on the final layout.
     - run 37, ``make signoff`` of both macros (runs 40 and 41), release
       runs 42 and 43
   * - 43
     - The first ECO 1 patch copied the changed read-data flops' whole cones:
       24 cells added, 17 removed and 89 nets rerouted on the release (7, 5
       and 33 on the derivative), although both layouts already hold the
       decode of the ID address, and the new input of each changed flop is
       the old one OR that decode. The goals repeated the patch's size, so
       they bounded nothing.
     - moderate
     - The patch script first tries one OR, AND or XOR gate of the old
       input and a net the layout has. ECO 1 is now three OR2 gates and 7
       nets on the release and one gate and 3 nets on the derivative, and
       the goals allow three more rerouted nets than the patch touches.
     - ECO make signoff of both macros (run 45), ``[frozen]`` figures
   * - 44
     - A net was reused on a signature with only 2 to 8 ones in 12,288
       patterns, where f and f AND g agree whenever g is 1 on those few.
     - minor
     - A net is reused only if the patterns set it to 1 and to 0 at least
       64 times each; otherwise its gate is copied. The sign-off
       equivalence check against the patched synthesis covers any wrong
       match.
     - equiv in ECO make signoff (run 45)
   * - 45
     - A change of a clock-gate enable alone was taken for no change,
       because flops were compared only where D differed.
     - minor
     - Every flop is compared by its next state, and a changed enable stops
       the script.
     - ``make eco-patch-test`` in CI (case "enable only"), seen failing on
       the first version of the script
   * - 46
     - The dead-gate sweep kept loads by net name, so a port behind an
       ``assign`` did not keep its driver.
     - minor
     - The script refuses netlists with ``assign`` statements. Neither the
       layout's nor synthesis's netlist has any.
     - ``make eco-patch-test`` (case "assign")
   * - 47
     - The plan gave the ECO's read-data paths the register clock's
       2.352 ns, but counters and status come from ``core_clk`` flops, so
       those paths have 1.176 ns.
     - minor
     - The plan states the core-clock budget. The worst path through the
       new gates has over 700 ps of setup slack at SS.
     - ``make eco-paths`` in ECO make signoff (run 45)
   * - 48
     - CI runs only the ECOs' benches, not their mutants or coverage.
     - minor
     - Their RTL differs from the releases' in one parameter, and CI's
       time goal is 20 minutes, so mutants and coverage of the ECOs run in
       ``make signoff``, as the derivative's do.
     - ECO make signoff (run 45)
   * - 49
     - Hold was repaired three times with margins of 10, 5 and 10 ps, and no
       document gave a reason for any of them.
     - major
     - One margin of 3 ps over the constraints' uncertainty and derate, set
       once in the flow's settings and derived in the plan's Hold repair.
     - release 1.3 make signoff (run 52), hold at every corner
   * - 50
     - ``reg_clk``'s tree reached its registers 60 ps (FF) to 100 ps (SS)
       before ``core_clk``'s, and 896 crossing paths took 2,800 hold cells.
     - major
     - The tree stage balances the mean arrivals with buffers at
       ``reg_clk``'s root.
     - analysis (run 49), ``make targets`` latencies in run 52
   * - 51
     - Hold repair padded ends that already met the margin: 824 cells for 15
       ends at global routing, 1,036 for 109 in the ECO stage.
     - major
     - Hold repair fixes only the ends under the margin (the router's own
       option, in tools/).
     - hold-cell count of ``make targets`` in run 52
   * - 52
     - The platform's list of unused cells barred the kit's delay cells, so
       hold repair chained ``BUFx2``; with them free everywhere, repair took
       them as port buffers.
     - minor
     - The delay cells are free in hold repair alone.
     - trials rm2 and n (run 51), view check in run 52
   * - 53
     - No RVT library was read, though the specification bars only SLVT.
     - major
     - Every layout stage, the views and the timing scripts read RVT.
     - run 52, views of all four builds
   * - 54
     - Synthesis split 642 enables into 1,311 clock gates of seven registers
       or fewer, and repair sized 239 of them up to ``ICGx8DC``. Their clock
       pins were most of the ungated tree's load.
     - major
     - One gate per enable, sets of two bits gated, and gates kept at
       ``ICGx1`` to ``ICGx3``.
     - power in run 52
   * - 55
     - Power was recorded without a breakdown.
     - minor
     - ``scripts/analysis/power_groups.py`` splits the sign-off run's
       per-instance power, and the run record gives it for both releases.
     - runs 49 and 52
   * - 56
     - Input port buffers stood up to 75 um from their pins, where the model
       writer's pin-wire term made the bus entry's setup models read 4.4 ps
       optimistic.
     - major
     - Input buffers are held at their pins through global placement.
     - view check (``make views``) in run 52
   * - 57
     - The integration notes did not say how the derivative's renamed
       path-state arrays name their flops.
     - minor
     - The integration notes give the rule and an example for each array.
     - the notes' section Register names in the derivative's netlist
   * - 58
     - An RTL change for the speed grade would reach the frozen builds. The
       release, the derivative and both ECO builds rebuild from the same
       sources, ECO 1's patch and goals are sized to today's layouts (three
       cells and ten nets on the release), and the release met its power
       goal by 0.03 mW.
     - major
     - A change for the grade alone stands behind a define that only the
       grade's design description sets, or in a patch applied after ECO 1's
       in the grade's copy. Shared constraints and flow scripts are shown to
       leave the frozen builds' synthesized netlists and final layouts
       unchanged.
     - checksums of the release's netlist and final DEF before and after
       (runs 52 and 58), and make signoff of all five builds at one commit
       (run 59)
   * - 59
     - The testbench holds interface and control delays to the cycle
       (request 2, descriptor 4, push 7 and divider 13 cycles among them),
       and the cases hold each codeword's decode cycles, so a register added
       at a port or in a control step fails every report.
     - major
     - Timing levers restructure logic within its cycle. A change of any
       cycle count would need the model's schedule and cases of the grade's
       own, and is the last resort.
     - the grade's bench on the release's cases with its decode figures
       (runs 58 and 59)
   * - 60
     - The integration notes would say that only the timing models differ.
       The chip's AXI4-Lite master keeps 924 ps of a 2.104 ns cycle against
       1,172 ps at 425 MHz, and workload power and supply current rise by
       about a tenth.
     - major
     - The integration notes give the grade's clocks, timing models,
       workload power, supply current and IR drop at the M9 pins.
     - the integration notes' section Speed grade against the grade's
       sign-off report (run 59)
   * - 61
     - The allowance of 3 mW per SRAM did not scale with the clock, and a
       power goal of 80.0 mW lay inside that gap. Scaled to 3.36 mW each, the
       grade comes to about 81.6 mW before any repair.
     - major
     - The grade's limits take 3.36 mW per SRAM for power and IR drop, and
       its power goal is 83.0 mW, the scaled 81.6 mW with about 1.4 mW for
       SLVT and upsizing.
     - sign-off power and IR drop of the grade, and its power by group in the
       run record (runs 58 and 59)
   * - 62
     - The port budgets were given without the 35 ps uncertainty (bus entry
       412 ps, not 377 ps), the speed-up as 12% (it is 10.5%), and the SLVT
       share and hold-repair count as sign-off goals, which the sign-off
       command does not measure.
     - minor
     - The shares are given after uncertainty, the speed-up is 10.5%, and
       ``make targets`` holds the SLVT share and the hold-repair count.
     - the grade's port classes in the first placement's path list (run 58),
       and ``make targets`` in run 59
   * - 63
     - Spare flops would never reach the scan chains. The flow stitches the
       chains right after the initial placement, before global placement, and
       the spares were to be made after global placement, so the spare flop
       that becomes ECO 2's sticky register would sit in no chain, and scan
       simulation would not notice.
     - serious
     - In the grade's flow the chains are stitched after the spares are made.
       The floorplan check counts the spare flops in the chains by clock, and
       the frozen builds keep their stage order with unchanged checksums.
     - the floorplan check, seen failing on a spare flop cut out of its chain
       (kept fault ``spare_off_chain``, runs 67, 70 and 71), and scan
       simulation of revision B and of ECO 2 (runs 66 and 69)
   * - 64
     - Moving the metal revision into ``ID`` bits [7:4] would break the
       published identifier. Bits [31:4] are 0x5CD0_010 in every revision, so
       a driver that masks with 0xFFFF_FFF0 and compares would reject a macro
       reading 0x5CD0_0117.
     - moderate
     - ``ID`` keeps 0x5CD0_0107, and the metal revision goes into a new
       read-only ``REVISION`` register at 0x00C, which reads 0 in every earlier
       build.
     - ECO 2's bench reads ``ID`` and ``REVISION`` (runs 63, 66 and 69), and the
       interface specification's table of register map revisions
   * - 65
     - All spares were to be LVT, but the selection cone closes only in SLVT,
       and a threshold voltage is an implant mask that a metal-only change
       cannot alter, so a fix in the selection loop would fail setup.
     - moderate
     - SLVT spares in the clusters beside the selection cone, LVT elsewhere.
     - ``make targets``, which counts the spares by kind and threshold voltage
       (60 SLVT in five clusters), and the SLVT share of revision B (runs 66
       and 69).
       The spare flops were left free for the tree builder and are RVT after
       the flow's threshold swaps.
   * - 66
     - "Set when ``rpt_valid`` is 1 and ``rpt_ready`` is 0" would be true on
       every report for a receiver that raises ready a cycle after valid,
       which the stream's rules allow, so the bit would read 1 after the first
       report of every slot and tell nothing about a held decoder.
     - moderate
     - The bit is set when a finished report waits because the two-report
       queue is full.
     - ECO 2's bench with a late receiver (bit stays 0) and a stalled receiver
       (bit set), run ``rpt_held`` (runs 63, 66 and 69)
   * - 67
     - The sticky bit could only be cleared by ``CTRL.clear``, which also
       zeroes the four counters, so software keeping running totals would
       either lose them each slot or see the bit stuck at 1.
     - moderate
     - ``STATUS`` bit 1 is write-1-to-clear with its own crossing (a
       ``reg_clk`` toggle and a ``core_clk`` detector, three spare flops in
       all), a set on the clear's edge wins, and ``CTRL.clear`` leaves it
       alone.
     - ECO 2's bench: a clear by write-1-to-clear with the counters kept, and
       a clear swept across the last held edge (runs 63, 66 and 69)
