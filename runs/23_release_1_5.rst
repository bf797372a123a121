Release 1.5: spare cells in the speed grade and the metal-only ECO 2
====================================================================

Release 1.5 gives the speed grade ``lienz_scd_950`` a revision B whose base
layers carry spare cells, and makes ECO 2 on it, a change of the register map
in metal alone. The release, the derivative and both ECO 1 builds keep their
RTL, settings, stage order and layouts. Runs 61 and 62 are revision B's first
layouts, run 63 ECO 2's first sign-off, run 64 a ``make signoff`` that was
stopped once run 65 had shown a fault in revision B's scan inputs, and run 66
the sign-off of all six builds in one new clone at ``149e282``, with the release
runs of revision B and ECO 2 (runs 67 and 68). Run 69 signed off all six builds
again in a new clone at ``7dddadd``, after the fault script that failed run 68
was mended, with the release runs of revision B and ECO 2 (runs 70 and 71).

Spare cells (runs 61 and 62)
----------------------------

The grade's flow gets a stage after global placement (``flow/spare_cells.tcl``)
and stitches its scan chains after it. A first trial placement had 38
clusters on an 8 by 5 grid, whose sites in a macro's keep-out were dropped, and
the floorplan check's grid item failed on it with a free point 46.5 um from the
nearest cluster at the south-west corner. A site in a keep-out now moves to the
nearest free point within half a pitch, and the grid is 7 by 5, which with the
eleven unit clusters gives 46 clusters. The farthest free point is then
26.3 um from a cluster. Every run below has that grid.

Stitching after placement has a cost that the release's order hides: placement
has already buffered the ports, and the chains' scan ports are connected only
later. Run 61 failed sign-off on ``electrical`` for it::

    FAIL  electrical   12 of 13 items passed, 372 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[11], ...

The chain ends got port buffers of their own at their pins, and run 62 ended in
SIGNOFF PASS. Its hand-off models, which ``make views`` builds and checks only
in ``make signoff``, were not built then. The release run on that layout
(run 65) built them in its fault copies and found the view check failing at
``scan_in[15]``, whose repair buffer stood away from the pin, so the models
read 5.5 ps less setup than the layout (against 3.5 ps allowed). The scan
inputs now get port buffers at their pins too, and the views pass (worst
difference 0.11 ps setup). Run 65 also showed that the kept fault
``slvt_share`` tried to swap the dont_touch spare gates, which the database
refuses, so the fault now leaves them alone.

Placement with spares reads worse than the 1.4 layout before repair (-37.0 ps
against -17.4 ps, on the same bank-to-PE paths), because the timing-driven
global placement no longer sees the scan nets. The tree stage's repair closed
it (+46.4 ps against +32.5 ps at 1.4), and the post-route ECO stage ended at
+38.7 ps at SS.

.. list-table:: Spare cells of revision B (``make targets``)
   :header-rows: 1

   * - Figure
     - Revision B
   * - clusters
     - 46: 35 on the grid, 3 at the register file, 2 at the report queue,
       2 in the sequencer, 4 beside survivor selection
   * - cells
     - 605, 1.10% of the cells (46 of each of the 11 gate kinds, 46 tie
       cells, 53 flops)
   * - area
     - 76.4 um2, 0.91% of the cell area (limit 2%)
   * - threshold voltage
     - LVT 492, SLVT 60 (five clusters beside the selection cone), RVT 53
       (every spare flop, after the flow's threshold swaps)
   * - spare flops by clock
     - 47 on ``core_clk``, 6 on ``reg_clk`` (all within 25 um of the
       register file's centre), all 53 in the scan chains

The floorplan check is seen failing on a spare flop cut out of its chain
(kept fault ``spare_off_chain``)::

    FAIL  scan chains: 16 chains of 559 to 635 flops, 1 scan flops off the chains
    FAIL  spare flops in chains: 52 of 53 spare flops in a chain, by clock core_clk 47, reg_clk 6; off the chains: ['spare_c00_ff0']

ECO 2 (runs 63 and 66)
----------------------

Run 63 made ECO 2 on run 62's layout and passed every check but ``record``,
since ``runs/signoff.csv`` had no row for the new variant. The figures below
are run 66's, on the final revision B. Synthesis of ECO 2's patched RTL gives 47,409 cells (47,054 for revision B).
The patch script compared 12,150 endpoints, found two changed ones (the
read-data flops of ``STATUS`` bit 1 and ``REVISION`` bit 0) and three new
registers, and used 27 spares. Each read-data flop takes its old input OR a
new term, as in ECO 1. The three new flops went to these spares:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare
     - Distance from its logic
   * - ``u_sequencer.status_rpt_held`` (``core_clk``)
     - ``spare_c21_ff0``
     - 18.9 um
   * - ``u_sequencer.held_clear_seen_q`` (``core_clk``)
     - ``spare_c15_ff0``
     - 2.9 um
   * - ``u_regs.held_clear_toggle`` (``reg_clk``)
     - ``spare_c36_ff1``
     - 30.5 um

The 24 gates are six AND2, five NAND2, four NOR2, three OR2, three INV, two
XOR2 and one AOI21, from 0.5 to 34.8 um from the logic they joined. The
patch reconnected 75 pins and made 24 nets, and the stage rerouted the 59
touched nets with every other net held (56,010 nets, 1.36 million shapes as
special wires). Its layout sessions took about 30 s on four threads. The comparison with revision B::

    cells: 372800 in the start, 0 added, 0 removed, 0 moved, 0 resized
    pins: 0 changed
    nets changed that the patch did not touch: 0
    masks changed: 13 (M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6)

So ECO 2 needs new masks for the seven signal metals and their six via
layers, and M8, M9, V7 and V8 are unchanged. No path through the spares
failed, and no spare buffer was added.

Revision B and ECO 2 against release 1.4's grade
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lienz_scd_950`` 1.4 (run 59)
     - revision B (runs 66 and 67)
     - ECO 2 (run 66)
   * - setup at SS, worst
     - +43.2 ps
     - +47.9 ps (bank 3 read data to a stage 2 LLR flop)
     - +47.9 ps
   * - hold at FF, worst
     - +2.9 ps
     - +1.4 ps (a scan input, ``port_drop`` to ``preset_shift``)
     - +1.5 ps
   * - power on the workload at TT
     - 82.09 mW
     - 81.96 mW
     - 81.96 mW
   * - clock tree buffers and gates
     - 2.8 mW
     - 2.7 mW
     - 2.7 mW
   * - registers
     - 2.4 mW
     - 2.4 mW
     - 2.4 mW
   * - logic, repair and port buffers
     - 4.3 mW
     - 4.0 mW
     - 4.0 mW
   * - SRAMs, Liberty and stated
     - 42.4 and 30.2 mW
     - 42.5 and 30.2 mW
     - 42.5 and 30.2 mW
   * - cell area (goal 8,876 um2)
     - 8,376 um2
     - 8,369 um2, 76 um2 of it spares
     - 8,369 um2
   * - SLVT share (limit 28%)
     - 6.3%
     - 6.4%
     - 6.4%
   * - hold-repair cells (limit 3,527)
     - 834
     - 832 (tree 658, routing 156, ECO stage 18)
     - 832, none added
   * - wire length
     - 460,245 um
     - 455,610 um
     - 456,580 um
   * - cells, synthesized and final
     - 47,054 and 54,770
     - 47,054 and 55,040 (605 spares)
     - 47,409 synthesized, 55,040 final
   * - static IR drop, VDD and VSS
     - 1.99% and 1.91%
     - 1.99% and 1.91%
     - 1.99% and 1.91%
   * - core_clk insertion and skew at the registers
     - 263 ps and 36.1 ps at SS
     - 255 ps and 36.5 ps at SS, 143 ps and 22.4 ps at FF
     - the same tree (``[frozen]`` clock_tree)

Power and cell area are slightly below 1.4's with the spares in them (0.13 mW
and 7 um2 less), which is within what two layouts of one netlist differ by, so
the plan's 0.1 to 0.3 mW for the spare flops' clock pins cannot be read from
these figures. Hold at FF is 1.5 ps lower than
at 1.4, on a scan path that the post-route ECO stage read at +3.1 ps.

ECO 2's own paths (``make eco-paths``, sign-off extraction)::

    eco-paths: func SS setup slack 456.9 ps through 27 used spares, from u_core_rst_sync.stage2_q$_DFF_P_/QN to spare_c36_ff1/D
    eco-paths: func SS setup no path from rpt_ready through the used spares
    eco-paths: func SS setup slack 562.4 ps through the used spares into the reg_clk read data, from u_sequencer.count_q[3][1]$_SDFFE_PP0P_/QN to u_regs.axi_rdata[1]$_DFFE_PP_/D
    eco-paths: func FF hold slack 18.0 ps through 27 used spares, from spare_c15_ff0/QN to u_rate_recovery.write_hit[4]$_DFFE_PP_/SI
    eco-paths: func FF hold no path from rpt_ready through the used spares
    eco-paths: func FF hold slack 27.3 ps through the used spares into the reg_clk read data, from spare_c21_ff0/QN to u_regs.axi_rdata[1]$_DFFE_PP_/D

No path from ``rpt_ready`` reaches the new cells, because the held condition
is taken from registers alone. The ``[frozen]`` check against revision B found
0 changes in ports, pins, pin order, outline, base layers and clock tree, and
the goals of no added, removed or resized cell passed.

Sign-off of all six builds (run 66)
-----------------------------------

Run 66 ran ``make signoff VARIANT=...`` for each build in a new clone at
``149e282`` with an empty build folder, in two streams side by side (the
release, revision B, ECO 2 and ECO 1 in one, the derivative and its ECO 1 in
the other), with ``SIGNOFF_ARGS=--record`` for ECO 2 alone, whose rows
``runs/signoff.csv`` lacked::

    SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF OPEN lienz_scd_l8 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS lienz_scd_950_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own script passed on those three. On revision B and on the derivative's
ECO 1 the two streams' sign-off commands ran at the same time, and the kernel
killed both for memory (exit 137) while every own script of revision B passed.
The streams were stopped there, and the rest ran one at a time in the same
clone: the release run of revision B (run 67), which runs every check of a
sign-off and the kept faults, the release run of ECO 2 (run 68) and the
sign-off of both ECO 1 builds.

Checksums (SHA-256, first eight digits) of the synthesized netlist and final DEF
in run 66, against run 52 for the frozen builds:

.. list-table::
   :header-rows: 1

   * - Build
     - ``synth.v``
     - ``final.def``
     - Against run 52
   * - ``lienz_scd``
     - ``aa96e742``
     - ``77756876``
     - equal
   * - ``lienz_scd_l8``
     - ``f1914294``
     - ``d4c676f3``
     - equal
   * - ``lienz_scd_eco1``
     - ``bc36f87a``
     - ``8c468341``
     - equal
   * - ``lienz_scd_l8_eco1``
     - ``a92d8ea7``
     - ``07ecc55e``
     - equal
   * - ``lienz_scd_950`` revision B
     - ``8aec226a``
     - ``282cc61d``
     - new layout (the grade's netlist of 1.4)
   * - ``lienz_scd_950_eco2``
     - ``e1ba6474``
     - ``1dd4da5e``
     - new

Release runs (runs 67 and 68)
-----------------------------

``signoff run --release`` in the same clone::

    SIGNOFF PASS lienz_scd_950: 31 passed; not applicable: antenna, rebuilt, levels
            (run 67: faults 9 of 9 items passed, record 17 of 17)

Run 67 caught all nine kept faults of revision B, ``spare_off_chain`` among
them. Run 68, the release run of ECO 2, had passed every check up to the kept
faults when this record was written, and its fault ``revision_b_layout`` (ECO
2's bench at gate level on revision B's final layout) was seen failing as it
must::

    fail final/test=rpt_held,case=random,seed=12,...: %Error: lienz_scd_tb.sv:170: Assertion failed ...
        REVISION: read 0x00c: got 00000000, expected 00000001

Run 68 ended in SIGNOFF FAIL on that one check, with 30 checks passed and 8 of
9 kept faults caught::

    FAIL  faults       8 of 9 items passed, 5140 s
            fail spare_off_chain: the command exited with 2 and did not print 'FAIL  spare flops in chains'

The fault script had rewired the chain in ECO 2's routed DEF and taken the
coordinates of its wiring for pins, and the floorplan check then stopped on an
unknown instance (``KeyError: '96957'``). The script now changes only a net's
connections (``45c0d05``), and by hand it makes the check fail as it must on
ECO 2's routed DEF and on revision B's placed one. ECO 2's release run has to
run again on that commit; at about 90 minutes (the gate-level fault takes
most of it) it did not fit in this session.

The two ECO 1 builds were then signed off one at a time in the same clone::

    SIGNOFF PASS lienz_scd_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lienz_scd_l8_eco1: 31 passed; not applicable: antenna, rebuilt, levels

and every own script passed on both, ``make eco-paths`` among them (ECO 1's
+719.3 ps setup and +61.6 ps hold through its gates, as at 1.3).

Sign-off of all six builds at ``7dddadd`` (runs 69 to 71)
---------------------------------------------------------

Run 69 ran ``make signoff VARIANT=... SIGNOFF_ARGS=--record`` for each build in
a new clone at ``7dddadd`` with an empty build folder, one build at a time, so
that no two sign-off commands ran side by side (used memory, logged every 30 s,
peaked at 24.0 GB of 47 GB). Revision B went first, ahead of the release, and
its sign-off command stopped at the ``[frozen]`` check, which compares its pins
with the release's final DEF, not yet built::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/flow/final.def
    SIGNOFF FAIL lienz_scd_950 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record

Every other check of that command and every own script of revision B's ``make
signoff`` passed. ``make signoff`` without a variant builds the release first for
this reason; run 69's queue named the builds by hand and had them in the wrong
order. The queue went on with ECO 2, then the release, then revision B's and
ECO 2's release runs (runs 70 and 71), which run every check of a sign-off,
``frozen`` among them, and the kept faults, and last the ECO 1 builds and the
derivative::

    SIGNOFF PASS lienz_scd_950_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd_950: 31 passed; not applicable: antenna, rebuilt, levels
            (run 70, --release: faults 9 of 9 items passed, 242 s; record 17 of 17)
    SIGNOFF PASS lienz_scd_950_eco2: 31 passed; not applicable: antenna, rebuilt, levels
            (run 71, --release: faults 9 of 9 items passed, 6803 s; record 17 of 17)
    SIGNOFF PASS lienz_scd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN lienz_scd_l8 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd_l8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own script passed on every build: scan-sim, reset-sim, check-floorplan,
targets, views and scan-enable, and eco-paths on the three ECO builds. ECO 2's
figures are run 66's: 27 spares (and2 6, aoi21 1, ff 3, inv 3, nand2 5, nor2 4,
or2 3, xor2 2), setup slack +456.9 ps and hold slack +18.0 ps through them, into
the ``reg_clk`` read data +562.4 and +27.3 ps, no path from ``rpt_ready``.

Run 71 caught all nine kept faults of ECO 2, ``spare_off_chain`` on ECO 2's
routed DEF (mended in ``45c0d05``, where run 68 had failed) and
``revision_b_layout`` among them. Its faults took 113 minutes against run 68's
86: the gate-level fault and its clean run go one test at a time, and ``.ci/run``
ran beside it for 23 minutes.

With ``--record`` every build's rows of ``runs/signoff.csv`` are run 69's.
Revision B's replace release 1.4's grade rows (in brackets): setup slack
47.862 ps (43.151), hold slack 1.375 ps (2.873), power 81.957 mW (82.087), cell
area 8,369.3 um2 (8,375.9), wire length 455,610 um (460,245) and 50,802 timed
endpoints (50,643). No other build's row changed.

Checksums (SHA-256, first eight digits) of the synthesized netlist and final DEF
in run 69, the same as run 66's for every build and run 52's for the frozen
ones:

.. list-table::
   :header-rows: 1

   * - Build
     - ``synth.v``
     - ``final.def``
   * - ``lienz_scd``
     - ``aa96e742``
     - ``77756876``
   * - ``lienz_scd_l8``
     - ``f1914294``
     - ``d4c676f3``
   * - ``lienz_scd_eco1``
     - ``bc36f87a``
     - ``8c468341``
   * - ``lienz_scd_l8_eco1``
     - ``a92d8ea7``
     - ``07ecc55e``
   * - ``lienz_scd_950`` revision B
     - ``8aec226a``
     - ``282cc61d``
   * - ``lienz_scd_950_eco2``
     - ``e1ba6474``
     - ``1dd4da5e``

Each build's ``make signoff`` took 20 to 25 minutes, revision B's release run
24 and ECO 2's 135; runs 69 to 71 took 320 minutes from 08:48 to 14:08.

Unchecked and open
------------------

- In run 69 revision B's own sign-off command failed on ``frozen`` alone,
  because it ran before the release was built; its release run (run 70) ran
  every check after the release was built and passed. In run 66 the sign-off
  commands of revision B and the derivative's ECO 1 were killed for memory with
  a second stream beside them.
- Hold at FF is 1.4 ps on revision B, 1.5 ps lower than at 1.4.
- The spare flops are RVT after the flow's threshold swaps, also in the SLVT
  clusters.
- ECO 2's read-data corrections are fitted on simulation patterns, and the
  equivalence check against ECO 2's synthesis (and the RTL check, where 1,133
  of 28,719 points rest on random cycles) is what proves the patch.
- The bank_wen mutant claim stays undecided (pending row ``proofs``); ECO 2's
  draw leaves the same five survivors, and ``make proofs`` was not run on it.
- SRAM figures rest on typical-only views, DRC is sampled and LVS is a metal
  trace, as before.
