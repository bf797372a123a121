Release 1.3: hold repair at its cause, and power and area recovery
=================================================================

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

To be filled from run 52.
