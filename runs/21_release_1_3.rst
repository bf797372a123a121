Release 1.3: hold repair at its cause, and power and area recovery
==================================================================

Release 1.3 keeps the RTL, the testbench, the constraints, both outlines, the
floorplans and the pins of release 1.2, and rebuilds both layouts with fewer
cells and less power. The ECOs of release 1.2 are applied again to the new
layouts. Runs 49 to 51 are the analysis and the trials, run 52 the sign-off of
all four builds, and runs 53 to 56 the release runs.

Analysis of release 1.2 (run 49)
--------------------------------

We took the final databases of release 1.2 (run 45, commit ``35de0e6``) apart
with the scripts in ``scripts/analysis``, run with that release's settings. The
tree stage's clock tree was built again without repair (``tree_only.tcl``) to
see hold as the first repair saw it.

Of the release's 59,061 final cells, 12,053 were added after synthesis and scan
swap, and 7,055 of those were hold cells. The derivative had 14,368 added and
7,060 hold cells.

.. list-table:: Cells added after synthesis, by stage and kind (``cell_kinds.py``)
   :header-rows: 1

   * - Stage
     - Kind
     - ``lienz_scd``
     - ``lienz_scd_l8``
   * - global placement
     - port buffers
     - 642
     - 642
   * - global placement
     - setup repair
     - 2,257
     - 2,838
   * - detailed placement
     - electrical repair, tie-cell copies
     - 23
     - 22
   * - clock tree
     - clock tree buffers
     - 415
     - 426
   * - clock tree
     - setup repair
     - 1,658
     - 3,375
   * - clock tree
     - hold repair
     - 5,195
     - 4,995
   * - global routing
     - hold repair (and electrical)
     - 824 (3)
     - 947 (4)
   * - post-route ECO
     - hold repair
     - 1,036
     - 1,118 and the ``scan_en`` port buffer

Every hold cell was a ``BUFx2`` or ``BUFx4`` in LVT (4,383 and 2,672 in the
release). The counts by stage equal the repair's own counts in the stage logs.

.. list-table:: Hold cells of the release by endpoint class and stage (``hold_cells.py``)
   :header-rows: 1

   * - Endpoint class
     - Tree
     - Routing
     - ECO
     - Total
   * - scan SI
     - 2,005
     - 158
     - 938
     - 3,101
   * - flop D through logic
     - 1,845
     - 352
     - 9
     - 2,206
   * - flop D
     - 1,270
     - 281
     - 72
     - 1,623
   * - SRAM pins
     - 75
     - 32
     - 13
     - 120
   * - scan enable, clock gate
     - 0
     - 1
     - 4
     - 5

By start and end unit, ``u_regs`` into ``u_sequencer`` took 3,248 cells in the
release and 3,231 in the derivative, ``u_sequencer`` within itself about 1,000,
``u_list_decoder`` within itself 894 and 1,220, and the LLR port into
``u_rate_recovery`` 246 and 215. At the tree stage the paths from ``reg_clk``
into ``core_clk`` took 2,800 cells in the release for 896 ends, every one of
which failed hold. The tree stage repaired the func mode at both corners, and
the slow corner set the worst slack for most of these ends. The ECO stage
repaired six scenes, and the ideal mode set the worst slack for 66 of its 109
ends.

The 20 worst hold paths before repair are all of that kind: from the
configuration flops ``u_regs.cfg[*]`` through one inverter into
``u_sequencer.record_rate1024_q``, worst at the slow corner.

.. list-table:: The 20 worst hold paths before repair, means (``hold_paths.tcl``)
   :header-rows: 1

   * - Term (ps)
     - ``lienz_scd``
     - ``lienz_scd_l8``
   * - launch clock arrival (``reg_clk``)
     - 165.1
     - 173.3
   * - data path, clock pin to D
     - 69.9
     - 71.5
   * - capture clock arrival (``core_clk``)
     - 265.5
     - 269.5
   * - common clock path (CRPR)
     - 0.0
     - 0.0
   * - library hold time
     - 7.8
     - 7.3
   * - inter-clock hold uncertainty
     - 33.0
     - 33.0
   * - cost of the 0.95 and 1.05 derates
     - about 25
     - about 26
   * - slack before the 10 ps margin
     - -71.3
     - -65.0

From these we named three causes of the hold cells:

* The two clock trees were not balanced. ``reg_clk`` has its own port and a
  tree of 1,263 sinks against 7,820, so it reached its registers about 100 ps
  before ``core_clk`` at SS and 60 ps at FF, with no common path and 33 ps of
  uncertainty across the clocks.
* The margins. About 2,000 scan SI ends met hold with 0 to 10 ps at the tree
  stage and got one cell each from its 10 ps margin.
* Padding. The repair also pads ends that already meet the margin. At global
  routing 15 ends were under the margin and 824 cells went in, and in the ECO
  stage 109 ends took 1,036 cells, 938 of them on scan SI ends. At least 90% of
  the cells of these two stages sit on chains whose ends met the margin.

Power on the sign-off workload (``power_groups.py`` on the sign-off run's
per-instance report, typical corner):

.. list-table:: Power of release 1.2 by group, mW
   :header-rows: 1

   * - Group
     - ``lienz_scd``
     - ``lienz_scd_l8``
   * - clock tree buffers
     - 3.6
     - 3.7
   * - clock gates
     - 0.6
     - 0.6
   * - registers
     - 2.6
     - 2.7
   * - synthesized logic
     - 1.7
     - 1.8
   * - setup and load repair cells
     - 1.2
     - 1.7
   * - port buffers
     - 0.5
     - 0.5
   * - hold cells
     - 0.1
     - 0.1
   * - SRAMs, Liberty
     - 38.1
     - 42.8
   * - SRAMs, 3 mW each from the specification
     - 27.0
     - 30.0
   * - total (sign-off ``power_mw``)
     - 75.3
     - 84.0

Leakage of the release was 1,160 uW in the SRAMs, 81 uW in LVT cells and
33 uW in SLVT cells, with no RVT cell. The standard cells spent 10.2 mW, and
the clock network took 4.1 mW of it (40%). Most of the tree's power is the
switching of its leaf nets, and the clock pins of the 1,311 clock gates were
most of the ungated tree's pin load: 2.27 fF each against 0.49 fF for a flop,
6.17 fF for the 239 gates that repair had sized up to ``ICGx8DC``. Synthesis
had split 642 enables into gates of seven registers or fewer. The 7,055 hold
cells cost only 0.1 mW, so the hold work saves area rather than power.

Changes and trials (runs 50 and 51)
-----------------------------------

The trials were built from working files on the way from ``6871966`` to
``c96963f``, whose flow gives build o to the byte. Each trial rebuilt the
release's layout from synthesis and was judged by
``signoff run --only power,slack`` on its final layout. The figures are sign-off's,
setup at SS and hold over all corners.

.. list-table:: Trials on the release, ``lienz_scd``
   :header-rows: 1

   * - Build
     - Change
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
     - Hold cells
   * - release 1.2
     - run 45
     - 75.28
     - +77.3
     - +9.7
     - 7,055
   * - c
     - one 3 ps hold margin, no padding, HB cells, RVT read, gates up to ICGx3,
       ``reg_clk`` balanced, 25 ps setup margin
     - 74.51
     - +70.4
     - +2.5
     - 631
   * - e
     - c, a tree at 65 ps slew of ``BUFx4`` and ``BUFx8``, one gate per enable
     - 73.04
     - +53.3
     - +2.2
     - 735
   * - f1, f2, f3
     - e with ``BUFx2`` and ``BUFx3`` in the tree, or a 15 ps setup margin, or
       an 80 ps tree slew
     - 73.01, 73.00, 72.97
     - +55.5, +52.6, +50.5
     - +2.4, +2.5, +2.6
     -
   * - g1, g2
     - f1 to f3 together, and that with spacing on every clock net
     - 73.02, 73.06
     - +44.0, +44.5
     - +3.1, +2.5
     -
   * - rm2, rm1
     - e with gates on sets of two bits, or of one
     - 72.73, 72.73
     - +54.8, +52.8
     - +1.9, +2.5
     -
   * - n
     - rm2, with the delay cells for hold repair alone
     - 72.79
     - +57.7
     - +3.7
     -
   * - o
     - n, with the input buffers held at their pins through placement
     - 72.97
     - +44.0
     - +2.1
     - 793

.. list-table:: Trials on the derivative, ``lienz_scd_l8``
   :header-rows: 1

   * - Build
     - Change
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
   * - release 1.2
     - run 45
     - 83.97
     - +55.8
     - +10.3
   * - e
     - as on the release
     - 81.82
     - +56.4
     - +3.2
   * - g1
     - as on the release
     - 81.82
     - +48.7
     - +2.4
   * - h1
     - e with gates on sets of two bits
     - 81.46
     - +51.1
     - +2.0
   * - h2
     - e with a placement density of 0.70
     - 81.83
     - +58.7
     - +3.1
   * - m1
     - e with gates on single bits
     - 81.57
     - +54.6
     - +2.6
   * - n, o
     - as on the release
     - 81.61, 81.73
     - +50.9, +47.0
     - +2.8, +2.2

The changes that held came from the analysis. Balancing ``reg_clk`` took three
``BUFx4`` at its root (two in the derivative) and removed the crossing's hold
cells. One margin with no padding, and the delay cells, took the hold cells
from 7,055 to about 600 at the tree stage and a few dozen after it. RVT came
in through repair, which moved most flops and much of the logic to RVT. One
gate per enable halved the clock gates and, with the relaxed tree, took the
clock network from 4.1 to 2.2 mW. Gating sets of two bits saved another
0.3 mW on each macro.

Three findings came from the trials. First, with the delay cells free in every
stage, repair took them as the smallest buffers, for port buffers too (202 of
the release's input buffers in build rm2), so they are free in hold repair alone.
Second, the view check failed on builds rm2 and n, at ``bus_in_data[113]``
(setup 4.4 ps against 3.5 ps) and ``bus_in_data[53]`` (4.2 ps). Their port
buffers stood 75 and 64 um from the pins, and the model writer keeps the pin
wire at its delay for an ideal edge. Release 1.2 had the same
buffers up to 60 um out and a difference of 2.7 ps. The input buffers are now
held at their pins through global placement (12 um at most), and the view
check passes (build o). That costs some power, since the long wire is now the
block's to drive. Third, the power check of build d was stopped when the layout
was rebuilt under it, so d has no power figure. The explicit power recovery
after the repair on global routes changed no cell in build d, because the tree
stage's repair already sizes every cell for slack and area.

The derivative misses its power goal. Its ten SRAMs take 72.8 mW that the
layout does not change, so 81.5 mW asks 22% off the standard cells' 11.1 mW.
Builds e to o took 19% off, and the best (h1, 81.46 mW) still had port
buffers up to 49 um from their pins. The miss is in ``signoff/pending``.

Sign-off of release 1.3 (run 52)
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a new clone at ``ef94b99`` with an
empty build folder, through all four builds in 102 minutes. An earlier
attempt at ``ee6e755`` had given the same figures for both macros when the
machine was shut down, before the ECOs. Beside it, ``make floorplan-picture``,
which is not part of the run, stopped on the new ``clkbal_*`` buffers (mended in
``ef94b99``). The final DEF of the release is the same as trial build o's
(``052dcf8780ed`` in its first 12 digits of md5)::

    SIGNOFF PASS lienz_scd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN lienz_scd_l8 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 81.73 (at most 81.5) [open: 81.73 mW on the sign-off workload ...
    SIGNOFF PASS lienz_scd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lienz_scd_l8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own script passed on all four builds: scan-sim (16 chains), reset-sim
(three runs), check-floorplan, targets, views, scan-enable, and eco-paths on
both ECOs. The derivative is open on its power goal alone, which stands in
``signoff/pending``. Its ECO build carries no power goal and passed. The hold
count of ``make targets``::

    Targets: hold-repair cells 800 (limit 3527); by stage tree 609, routing 172, eco 19
    Targets: hold-repair cells 746 (limit 3530); by stage tree 640, routing 67, eco 39
    Targets: hold-repair cells 800 (limit 3527); by stage tree 609, routing 172, eco 19, functional_eco 0

The view check now finds setup within 0.1 ps of the layout's port timing in the
release's models and within 0.3 ps in the derivative's (at ``scan_en`` in shift),
against 2.2 and 2.7 ps in release 1.2, since the port buffers stand at their
pins::

    views: func slow, layout minus model at 2560 arcs and 12800 points, worst: setup +0.097 ps of 3270
      (axi_wstrb[3] fall ...), hold -0.005 ps of 3270 (axi_awaddr[7] rise ...)
    derivative: worst setup -0.140 ps of 3270 (llr_valid rise, clock 0 ps, input 0 ps)

.. list-table:: Release 1.2 (run 45) against release 1.3 (run 52)
   :header-rows: 1

   * - Figure
     - ``lienz_scd`` 1.2
     - ``lienz_scd`` 1.3
     - ``lienz_scd_l8`` 1.2
     - ``lienz_scd_l8`` 1.3
   * - synthesized cells
     - 48,113
     - 45,726
     - 54,596
     - 52,124
   * - final cells
     - 59,052
     - 51,255
     - 67,004
     - 58,579
   * - cell area (um2)
     - 8,876
     - 7,995
     - 9,777
     - 8,977
   * - hold-repair cells
     - 7,055
     - 800
     - 7,060
     - 746
   * - SLVT share of cells
     - 5.3%
     - 6.0%
     - 6.4%
     - 7.2%
   * - power, workload at TT (mW)
     - 75.28
     - 72.97
     - 83.97
     - 81.73
   * - clock tree buffers and gates (mW)
     - 4.2
     - 2.4
     - 4.3
     - 2.7
   * - registers (mW)
     - 2.6
     - 2.1
     - 2.7
     - 2.3
   * - logic, repair and port buffers (mW)
     - 3.5
     - 3.4
     - 4.1
     - 3.9
   * - SRAMs, Liberty and 3 mW each (mW)
     - 65.1
     - 65.1
     - 72.8
     - 72.9
   * - standard-cell leakage, SLVT, LVT, RVT (uW)
     - 33, 81, 0
     - 33, 13, 6
     - n/a
     - 45, 17, 6
   * - worst setup at SS
     - +77.3 ps
     - +44.0 ps
     - +55.8 ps
     - +47.0 ps
   * - worst hold at FF
     - +9.7 ps
     - +2.1 ps
     - +10.3 ps
     - +2.2 ps
   * - core_clk insertion at SS, mean and skew
     - 245 ps, 22.4 ps
     - 268 ps, 29.4 ps
     - 252 ps, 24.2 ps
     - 261 ps, 35.3 ps
   * - wire length
     - 455,818 um
     - 429,332 um
     - 522,284 um
     - 517,156 um
   * - static IR drop, VDD and VSS (estimate)
     - 1.79%, 1.71%
     - 1.78%, 1.71%
     - 1.79%, 1.71%
     - 1.78%, 1.71%

Power groups of release 1.3 come from ``power_groups.py`` on run 52's
per-instance reports, and those of 1.2 from the analysis above. Synthesis gives
2,387 fewer cells in the release, 505 of them clock gates (806 against 1,311).
We did not count the rest by kind. The tree's mean insertion at SS grew by
23 ps in the release and 9 ps in the derivative, with the tree built to a
slower slew. The hold slack left at FF is close to the single 3 ps margin, and
setup kept more than its 25 ps floor on both macros.

.. list-table:: The ECOs on the new layouts (run 52)
   :header-rows: 1

   * - Figure
     - ``lienz_scd_eco1``
     - ``lienz_scd_l8_eco1``
   * - cells added, removed, moved
     - 3, 0, 0
     - 1, 0, 0
   * - nets rerouted
     - 7
     - 5
   * - setup at SS, hold at FF
     - +44.5 ps, +2.2 ps
     - +47.0 ps, +2.2 ps
   * - paths through the new gates (``make eco-paths``)
     - +719.3 ps setup, +61.6 ps hold
     - +742.4 ps setup, +50.9 ps hold
   * - power, workload at TT
     - 72.97 mW
     - 81.73 mW

Release runs (runs 53 to 56)
----------------------------

``signoff run signoff/NAME.toml --release`` on each build of run 52, one at a
time in the same clone, with the rows of ``runs/signoff.csv`` that run 52
recorded. The first release run on ``lienz_scd`` failed on its kept fault
``slvt_share``, whose clean command failed without the fault::

    error slvt_share: the command fails without the fault: make: *** [flow/flow.mk:303: targets] Error 1
    hold count: cannot read build/flow/7_clock_tree.def: [Errno 2] No such file or directory

The fault's copy of the project leaves out built files over 1 MB, and the new
hold-cell count of ``make targets`` reads the stage DEFs, which fails as it
should when one is missing. The fault's ``needs`` now lists the final and the
three stage DEFs in all four configurations (``3884452``), which change no
source of the layouts. The runs below are at that commit.

Run 53 (``lienz_scd``, 20 minutes) and run 55 (``lienz_scd_eco1``, 28
minutes, beside CI) passed, with every kept fault caught and the record
matched::

    lienz_scd          PASS  faults  7 of 7 items passed, 202 s
                       PASS  record  17 of 17 items passed, 0 s
                       SIGNOFF PASS lienz_scd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    lienz_scd_eco1     PASS  faults  8 of 8 items passed, 265 s
                       PASS  record  17 of 17 items passed, 0 s
                       SIGNOFF PASS lienz_scd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Run 54 (``lienz_scd_l8``, 22 minutes) failed on its power goal alone, since a
release run allows no open item, and caught every kept fault::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 81.73 (at most 81.5) [open: ...
    PASS  faults       7 of 7 items passed, 219 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lienz_scd_l8 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

Run 56 (``lienz_scd_l8_eco1``, 27 minutes) passed with every kept fault
caught. Its configuration carries the ECO's goals and no power goal, so it
passes on the derivative's layout with one gate more::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 301 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lienz_scd_l8_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``.ci/run`` passed in a new clone at ``3884452`` with an empty ``HOME`` in
1,201 s, beside run 55.

What stays open
---------------

- The derivative's power goal of 81.5 mW is missed at 81.73 mW (best trial
  81.46 mW), so ``lienz_scd_l8`` is not signed off at release 1.3. The row
  ``lienz_scd_l8:goals:power_mw*`` in ``signoff/pending`` gives what limits it.
  Its ECO build carries the same layout and no power goal.
- ``bank_wen`` stays undecided in the release and its ECO (pending row
  ``proofs``).
- Hold slack at FF is now 2.1 to 2.2 ps on every build, against about 10 ps
  before, since one 3 ps margin stands over the specification's uncertainty.
- SRAM timing, power and IR drop rest on typical-only views (estimates), DRC is
  sampled and LVS is a metal trace, as in the earlier releases.
