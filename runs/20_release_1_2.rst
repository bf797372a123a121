Release 1.2: ECO 1, the list size in ID
=======================================

Both released macros read ``ID`` = 0x5CD0_0100, so software in the chip cannot tell ``lienz_scd``
from ``lienz_scd_l8``. ECO 1 makes ``ID`` bits 3:0 read the list size (0x5CD0_0107 and
0x5CD0_0108) as a functional ECO on each frozen layout: the RTL and testbench changes are the
patches in ``eco/eco1``, the layout change is the stage ``flow/functional_eco.tcl`` on a copy of
the release's final database, and each ECO has a configuration of its own with the macro's
locked limits, a ``[frozen]`` table and goals on the size of its patch (eco/README.rst). Runs 44
to 48 build, check and sign off the four variants. Layout stages ran at eight threads.

The patch and its first version
-------------------------------

The RTL patch gives ``scd_regs`` a ``LIST_SIZE`` parameter and builds ``ID`` from it. Synthesis
of the patched copy is not the release's netlist with a few gates changed: the release's netlist
has 48,113 cells and the patched one 46,978, with different gate and net names throughout, since
synthesis restructures the whole block around a new constant. Registers, SRAMs and ports keep their
names, so ``flow/eco_patch.py`` simulates the routed netlist and the new one on the same 12,288
random patterns at those sources and compares every endpoint's next state. Of 13,160 endpoints of
the release it found 3 changed (``u_regs.axi_rdata[2:0]``, D), and of the derivative's 14,051
exactly 1 (``axi_rdata[3]``). Flops whose clock gate and D share the enable differently in the two
netlists compare equal by next state, which a plain comparison of D found changed at
``u_regs.cand_subch_q[0][0]`` in the first trial.

The first version copied each changed flop's cone from the new netlist down to the first nets the
layout already had, and removed the gates the old cones left without a load::

    release     cells added: 24   cells removed: 17   nets to route again: 89   nets rerouted: 118
    derivative  cells added:  7   cells removed:  5   nets to route again: 33   nets rerouted: 41

It passed sign-off's ``frozen``, ``equiv`` (6 of 6), ``rtl`` (7 of 7) and ``gatesim`` (22 of 22)
on the release's trial layout, but the review of the ECO (design review row 43) showed that the
change needs far less: both layouts already hold the decode of the ID address (``_58542_`` in the
release, ``_060023_`` in the derivative), since other ``ID`` bits were 1 before, and each changed
input is the old one OR that decode. The script now tries one OR, AND or XOR gate of the old input
and a net the layout has before it copies a cone. Both patches are now one OR2 gate per changed
flop::

    cell eco1_cell_1 OR2x2_ASAP7_75t_L
    connect eco1_cell_1 A pin _71091_ Y      (the old read data of bit 0)
    connect eco1_cell_1 B pin _58542_ Y      (ar_word_q = 0)
    rewire u_regs.axi_rdata[0]$_DFFE_PP_ D net eco1_net_1

The review also found that an enable-only change would pass unseen and that an ``assign`` could
hide a port load from the dead-gate sweep (rows 45 and 46). Both are refused now, and ``make
eco-patch-test`` holds five small cases, in CI. The script's first version fails three of them
(the enable-only change, the ``assign`` and its missing ``--no-correct``).

The patched testbench on the frozen netlists (run 46)
-----------------------------------------------------

The testbench patch makes every ``ID`` read expect ``{0x5CD0_010, list size}``, the list size
coming from the plusarg ``+list_size``, which each ECO's design description passes on all eleven
runs. Sign-off's gate-level simulation of the ECO configurations, pointed at the frozen releases'
netlists with ``-D flow=``, failed every run on both macros, at the first ``ID`` read::

    FAIL  gatesim      2 of 22 items passed, 528 s
      fail synth/test=regs,case=random,seed=7,list_size=7: ... core cycle 20: after reset read 0x000:
        got 5cd00100, expected 5cd00107
    FAIL  gatesim      2 of 22 items passed, 825 s      (derivative: got 5cd00100, expected 5cd00108)

In the simulator the patched bench also failed on the frozen RTL, with a wrong ``+list_size`` and
without one.

make signoff of the four variants (run 44 and run 45)
-----------------------------------------------------

Run 44 was ``make signoff VARIANT=lienz_scd`` at ``26b52f9``, before any ECO file existed: SIGNOFF
PASS with 30 checks passed, every own script passing, and the final DEF of release 1.1.1
(``80dd2287...``). Run 45 was ``make signoff SIGNOFF_ARGS=--record`` in a new clone with an empty
build folder, which signs off the four variants in turn and took 123 minutes. It began at
``4b653c0``. The clone was brought to ``94a2252`` (the one-gate patch, the ECO goals and
``make eco-patch-test``) while the releases were being signed off, and both ECOs were built and
signed off at ``94a2252``. None of those commits touches a file that the releases' layouts or
sign-off read.

======================  =============  ==========================================================
Variant                 Sign-off       Own scripts
======================  =============  ==========================================================
``lienz_scd``           PASS, 29 + 1   all pass; final DEF ``80dd2287...``, release 1.1.1's
``lienz_scd_l8``        PASS, 29 + 1   all pass; final DEF ``f3cab0d3...``, release 1.1.1's
``lienz_scd_eco1``      PASS, 30 + 1   all pass but ``make eco-paths`` (below)
``lienz_scd_l8_eco1``   PASS, 30 + 1   all pass
======================  =============  ==========================================================

The extra check in each count is ``record``, which ``--record`` renews instead of judging; the
ECOs' rows of ``runs/signoff.csv`` are new, and the releases' came out unchanged. The ECOs pass
``frozen`` and their goals::

    frozen ports pass 0 changes             goals cells_added pass 3 (at most 3)
    frozen pins pass 0 changes              goals cells_removed pass 0 (at most 0)
    frozen pin_order pass 0 changes         goals cells_resized pass 0 (at most 0)
    frozen outline pass 0 changes           goals cells_moved pass 0 (at most 0)
    frozen clock_tree pass 0 changes        goals nets_rerouted pass 7 (at most 10)
    frozen placement pass 0 changes         (derivative: 1, 0, 0, 0 and 3, at most 6)

``make eco-paths`` failed on the release's ECO because its first version stopped on every
constraint warning, and the functional constraints warn on a layout with a clock tree that no
path joins ``reg_clk`` to ``core_clk`` (STA-1062), since the divider stands outside the block. The
script now lets that one warning pass (``33cea7a``), ``make eco-paths`` refreshes its copy of the
committed scripts first (``169cac4``), and on the same layout it passed. The derivative's ECO ran
it after the fix and passed.

===========================  =============  ==========  ================  ==========
Figure (sign-off, run 45)    ``lienz_scd``  ECO 1       ``lienz_scd_l8``  ECO 1
===========================  =============  ==========  ================  ==========
cells added, removed, moved  n/a            3, 0, 0     n/a               1, 0, 0
nets rerouted                n/a            7           n/a               3
placed cells                 59,052         59,055      67,004            67,005
setup at SS (func)           +77.3 ps       +77.3 ps    +55.8 ps          +55.8 ps
hold at FF (func and shift)  +9.7 ps        +9.7 ps     +10.3 ps          +10.3 ps
IR drop, VDD (estimate)      1.793%         1.794%      1.792%            1.792%
power, workload at TT        75.282 mW      75.282 mW   83.970 mW         83.971 mW
wire length                  455,818 um     455,825 um  522,284 um        522,286 um
===========================  =============  ==========  ================  ==========

The worst setup path through the new gates (``make eco-paths``, sign-off extraction at SS) runs
from a sequencer counter on ``core_clk`` to a read-data flop on ``reg_clk``, one core period,
and the OR2 adds 47 ps to it::

     4    3.3   53.8   80.8 1499.5 ^ u_sequencer.count_q[1][1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     4    3.0   37.8   29.8 1529.3 v _51712_/Y (INVx1_ASAP7_75t_L)
     1    0.6   19.8   47.8 1577.1 v _59063_/Y (AO332x1_ASAP7_75t_L)
     1    2.3   29.5   44.2 1621.2 v _68397_/Y (OR3x1_ASAP7_75t_L)
     1    7.6   43.0   46.9 1668.2 v eco1_cell_2/Y (OR2x2_ASAP7_75t_L)
                43.8    3.5 1671.7 v u_regs.axi_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                      -60.0 2450.5   inter-clock uncertainty
                             754.1   slack (MET)

    eco-paths: func FF hold slack 67.2 ps through 3 new cells, from u_regs.e1_q[1]$_SDFFE_PP0P_/QN
      to u_regs.axi_rdata[1]$_DFFE_PP_/D
    derivative: setup +752.3 ps, hold +67.6 ps through its one new cell

The register-by-register comparison with the patched RTL rests on random cycles at 1,140 of
28,672 points in the release's ECO (1,139 in the release) and 783 of 30,513 in the derivative's (777
in the release), and the equivalence check against the patched synthesis is complete.

Release runs on the ECO builds (runs 47 and 48)
-----------------------------------------------

``signoff run ... --release`` on each ECO build of run 45, in the same clone at ``169cac4``, with
the ECO rows of ``runs/signoff.csv`` that run 45 recorded. Each plants the eight kept faults of its
configuration: the six of the own checks on the ECO build (scan chain cut, register write held,
bank across the PE region, SLVT share, two Liberty arcs), the bench's smoke report bit and the
ECO's own, a patched register file that keeps the frozen ``ID``::

    lienz_scd_eco1     PASS  faults  8 of 8 items passed, 231 s
                       PASS  record  17 of 17 items passed
                       SIGNOFF PASS lienz_scd_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    lienz_scd_l8_eco1  PASS  faults  8 of 8 items passed, 263 s
                       PASS  record  17 of 17 items passed
                       SIGNOFF PASS lienz_scd_l8_eco1: 31 passed; not applicable: antenna, rebuilt, levels

A first attempt at run 47 was started beside the derivative's ECO sign-off of run 45, and the
kernel ended it when the two runs together had used the machine's 47 GB of memory. Run 45's
derivative ECO went on unharmed. The runs were then made one at a time.

Surviving mutants
-----------------

Each ECO's mutant draw left the same survivors as its release's draw in run 45, all in files the
ECO does not change: CRC column bit 19, the divider's overflow flag, lane 7's index bit 3, the
control survivor ``leaf_low_limit`` and, in the release, bank 1's write enable stuck at 1; in the
derivative ``select_load`` instead of the write enable. ``make proofs`` now runs on an ECO's
patched copy with its release's proof list (the proof script had to match source paths below the
build folder). For the derivative's ECO all five claims are proved
(``make proofs VARIANT=lienz_scd_l8_eco1``, 18 minutes)::

    crc_column: proved in 85 s         prefrozen_index: proved in 92 s    select_load: proved in 822 s
    divider_overflow: proved in 10 s   leaf_low_limit: proved in 60 s
 The release's ECO carries the
release's undecided ``bank_wen`` claim, and the pending row ``proofs`` names it.

Not checked, and open
---------------------

- The patch script finds changed endpoints and reusable nets by simulation, not by proof. The
  sign-off command's equivalence check of each ECO layout against its patched synthesis, and its
  register-by-register comparison with the patched RTL, are what show the patch right.
- ``bank_wen`` stays undecided in the release and its ECO (pending row ``proofs``).
- SRAM timing, power and IR drop rest on typical-only views (estimates), DRC is sampled and LVS is
  a metal trace, as for the releases.
